# buffers that global placement added get their supplies
global_connect
