Musala-GEMV
===========

Musala-GEMV is a 2:4 structured-sparse INT8 matrix-vector engine in ASAP7 at
1.06 GHz, built with three lane groups in each of its four partitions.

* `Musala-GEMV specification <specification.html>`_
* `Musala-GEMV interface <interface.html>`_
* `Musala-GEMV integration notes <integration.html>`_
* `Musala-GEMV design review <design_review.html>`_
