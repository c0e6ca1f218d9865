Giessenite-RRC
==============

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   budgets
   design_review
