Ceiba-SPM
=========

Ceiba-SPM is a 64 KB scratchpad slice and home agent of a multi-die AI
accelerator, built in ASAP7 for a 1.0 GHz core clock.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   integration
   design_review
