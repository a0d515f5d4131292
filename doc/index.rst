Brockville-ECC
==============

Brockville-ECC is the HBM4 return-path error correction and reorder engine of an AI accelerator, built in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   protocol
   verification
   signoff_checks
   integration
   power_grid
   release
