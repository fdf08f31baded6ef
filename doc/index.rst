Kazanlak-RTR
============

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   models
