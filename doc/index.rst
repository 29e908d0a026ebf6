Amber-SWAG
==========

Amber-SWAG is the keyed sliding-window aggregation engine of the stream-offload ASIC, built in ASAP7 for an 850 MHz clock. Its RTL is frozen. Its sign-off status and measured results stand in the README, and the open items in Integration, section Open items.

.. toctree::
   :maxdepth: 2

   specification
   interface
   command_queues
   integration
   design_review
