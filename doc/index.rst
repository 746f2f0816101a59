Musala-GEMV
===========

Musala-GEMV is a 2:4 structured-sparse INT8 matrix-vector engine in ASAP7 at
1.06 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
