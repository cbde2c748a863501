Junco-GME
=========

Junco-GME is the uplink Gram-matrix and matched-filter engine of a 64-antenna,
8-layer massive-MIMO baseband chip, built in ASAP7 at 1.0 GHz as eight
hardened tiles under one top level.

.. toctree::
   :maxdepth: 2

   plan
   interface
   interface_tile
   top_design
   verification
   integration
   model_against_flat
   design_review
