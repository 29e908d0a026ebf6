Amber-SWAG
==========

Amber-SWAG is the keyed sliding-window aggregation engine of the stream-offload ASIC, built in ASAP7 for an 850 MHz clock.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
