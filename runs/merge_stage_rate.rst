Merge stage rate: directed cases for the chain rate of the result and spill merges
==================================================================================

A merge stage registered its slice ready from the present cycle's ``up_valid``. When the upstream item that waited in that cycle was popped and no other reached the stage in the next cycle, the ready was still low in that next cycle, and the stage wrote neither its own slice's item nor an upstream one. With an upstream slice that sends every other cycle, one cycle in four was lost at the stage at the east end of a row. The RTL fix at 692c0c7 registers the ready from the upstream item of the next cycle (Specification, section Result merge and emit framing). No bench case had two slices of one row each sending a record every other cycle, so nothing had failed before the fix. Two directed cases now cover it, and they run in ``make engine-directed``.

``row_pairs`` takes every pair of slices of a row, with its twin pair in the other row, as six separate closes. Each close follows a clear at W = 1 and L = 2^20, one key on every slot of the four slices and a drain, so each row holds 256 records that its two slices produce at one a cycle. ``spill_pairs`` takes the same six pairs in each row without the twins, because the spill port carries one record a cycle for both rows. After a drain, each of the two slices gets a tag miss every other beat, 256 misses in all, and the group's last spill is timed from its first beat.

Bounds
------

Both bounds are counted from the registers that the Specification names, in edges from the transfer of the watermark beat or of a miss's beat, and are not taken from a run. The count is kept in ``tests/gen_engine_cases.py``.

================================================================  ======
Step                                                              Cycles
================================================================  ======
pane control, three stages                                        3
command queue write, command port send                            2
port send to the slice's issue stage (chapter Command queues)     4
close taken, cursor wait after a close, step parity               3
128 steps of two cycles to the end marker                         256
E0 to the record buffer in E4                                     4
slice output register, four merge stages, packer, emit register   7
transfer at the port                                              1
================================================================  ======

The close deadline is therefore 280 cycles. A miss passes the same path to its E4 without the close's three cycles and the sweep, and its last stage is the spill link instead of the packer, so a miss leaves 21 cycles after its beat. With 256 misses at one a beat, the last spill is due 255 + 21 = 276 cycles after the first beat.

Two bench changes support these cases. Stimulus operation 8 (deadline) sets, with bit 0 of its word clear, the bound in cycles from each later close's watermark beat to its ``tlast`` beat. With bit 0 set, it starts a spill group at the next beat taken, which must have its last spill within the bound of that beat. Each close and each group prints its figure, and a miss fails the run with the close or group, its slices and the number of cycles over. The existing drain allowance, 336 cycles for these closes, also fails the three slow closes before the fix, but no case reached it.

Results
-------

The RTL before the fix is 5318df7's ``swag_merge_stage.sv``, ``swag_result_merge.sv`` and ``swag_spill_merge.sv`` in a scratch copy of the tree with the new bench. Both builds are Verilator with ``RTL_PROBES``.

.. code-block:: text

   close 2 (sequence 0, slices 10011001): tlast 343 cycles after its watermark beat, deadline 280
   BENCH FAIL cycle 1542: tlast of close 2 (sequence 0, slices 10011001) 63 cycles late
   spill group from beat 1034 (slices 00001010): 256 records, the last 341 cycles after the first beat, deadline 276
   BENCH FAIL cycle 1902: last spill of the group from beat 1034 (slices 00001010) 65 cycles late

Cycles from the watermark beat to ``tlast`` in ``row_pairs`` (deadline 280):

=========================  ==========  =========
Slices                     Before fix  After fix
=========================  ==========  =========
0 and 1, 4 and 5           278         278
0 and 2, 4 and 6           279         279
0 and 3, 4 and 7           343, fail   279
1 and 2, 5 and 6           279         279
1 and 3, 5 and 7           343, fail   279
2 and 3, 6 and 7           342, fail   279
=========================  ==========  =========

Cycles from the first beat to the last spill in ``spill_pairs`` (deadline 276), north row and south row:

=====  =================  ===========
Pair   Before fix         After fix
=====  =================  ===========
0, 1   276 and 276        276 and 276
0, 2   276 and 276        275 and 275
0, 3   340 and 340, fail  275 and 275
1, 2   275 and 275        275 and 275
1, 3   341 and 341, fail  274 and 274
2, 3   340 and 340, fail  274 and 274
=====  =================  ===========

In the four-state simulator, without ``RTL_PROBES``, ``row_pairs`` gives the same figures before and after the fix and fails the same three closes before the fix, and ``spill_pairs`` gives the same figures after it. The sign-off bench cases are unchanged.

Commands on 692c0c7 with this bench::

   make engine-directed                                      all six cases pass, 63 s, 58 s of it the build
   make check-engine-cases                                   pass
   signoff run signoff/swag.toml --only bench -j 4           bench, 15 of 15 items passed, 35 s

The spill storm share in the bench's ``spill`` run is 456, 456 and 457 records for slices 4, 5 and 6 of 1,369, within 5% of a third, and 454, 456 and 457 of 1,367 before the fix. Run without its back-pressure arguments, the ``spill`` case fails the bench's drain allowance on both revisions (64 records in 386 cycles against 112). The design description runs it with the spill port ready half the time, which turns that allowance off, and the cause was not looked into.

The bounds sit one cycle above the fixed RTL for closes and at it for spills from the west pair of each row. A register level that timing closure adds on either path fails these cases, although the rate is still one a cycle, so the count above must follow such a change. The cases run on the RTL alone, not on a netlist.
