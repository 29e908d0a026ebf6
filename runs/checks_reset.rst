Unknown control outputs after reset
===================================

``make check-reset-slice`` and ``make check-reset-engine`` simulate in four states from unknown
flops and SRAM contents, with every input known. ``rst_n`` is held low for exactly 16 edges, the
minimum of Interface, section Reset. From the first edge that samples it high the testbench
checks at every edge that no control output is unknown: ``cmd_credit``, ``result_valid`` and
``spill_valid`` of every slice, and ``s_axis_ingest_tready``, ``m_axis_emit_tvalid``,
``m_axis_emit_tlast``, ``m_axis_emit_tkeep`` and ``m_axis_spill_tvalid`` of the top. Each run
is 300 idle cycles and then traffic (a clear, events with tag misses and three closes at the
slice, 57 ingest beats with early events and a watermark at the top), so that every output has
moved. A run whose traffic does not reach every output fails. Gate netlists run with the kit's
cell models, written for all three flavours by ``scripts/checks/kit_models.py``, and the
project's SRAM models.

Results
-------

==============================================  =========  ========================================
Run                                             Verdict    Unknown after reset
==============================================  =========  ========================================
synthesized slice netlist                       pass       none in 1,201 cycles
engine RTL                                      fail       ``tkeep``, ``tlast`` for 370 cycles
top netlist over the slice RTL                  fail       ``tkeep``, ``tlast`` for 370 cycles
top netlist over the slice netlist              fail       ``tkeep``, ``tlast`` for 370 cycles
==============================================  =========  ========================================

.. code-block:: text

   reset held 16 cycles; 1849 cycles checked after it at the top, 14760 slice port samples; 57 beats
   taken, 26 emit beats with 46 records and 1 tlast, 16 spills
   ERROR m_axis_emit_tkeep unknown in 370 cycles, from cycle 0 to 369 after reset
   ERROR m_axis_emit_tlast unknown in 370 cycles, from cycle 0 to 369 after reset
   RESET X FAIL: 740 errors

Every slice port and every valid and ready of the top is known from the first cycle after reset.
``m_axis_emit_tkeep`` and ``m_axis_emit_tlast`` are bits of the emit port's output data register
(``swag_axis_out``), which has no reset and is loaded only with a beat, so they stay unknown until
the first emit beat. ``tvalid`` is low meanwhile, so no transfer carries them, but the target asks
for every ``tlast`` and ``tkeep`` output to be known. Resetting those 33 bits of the register, or
loading it whenever it is free, would mend it. The miss stands in signoff/pending.

The check fails on ``tests/cases/checks/reset_x_slice_no_reset.v``, a slice whose
``result_valid`` register is never reset (``make check-reset-bad``). Not run here: a reset in
mid-traffic and a second reset, which the functional testbenches cover.

After the fix
-------------

The emit port's ``tkeep`` and ``tlast`` bits are now reset with its valid (commit "Reset the emit port's tkeep and tlast, which were unknown until the first beat"). ``make check-reset-engine`` then passed on the engine RTL, on the synthesized top over the slice RTL, and on both synthesized netlists (the top's of the frozen RTL, the slice's of Slice sign-off 3)::

   reset: engine RTL
   RESET X PASS
   reset: synthesized top netlist build/swag/1_synth.v over the slice RTL
   RESET X PASS
   reset: synthesized top netlist over the synthesized slice netlist build/swag_slice/1_synth.v
   RESET X PASS
