.. ============================================================================
.. index.rst : documents of the MDU block
.. ============================================================================

======================
Norite-MDU documents
======================

Norite-MDU is the memory disambiguation unit of a slice-out-of-order mobile
core, built on ASAP7 at 800 MHz. Its documents are listed below.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   protocol_model
