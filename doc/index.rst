Kazanlak-RTR
============

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   release
   design_review
   models
