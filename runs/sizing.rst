Cell counts and the slice count
===============================

The first synthesis of each level was run at full size, at the SS corner, with scan-ready flops and clock gating (the slice as recorded in Slice placement 1, the top with the slice as a black box as recorded in Top placement 1).

=========================  ===============  ===============  ============================================
Level                      Planned cells    First synthesis  Main contents
=========================  ===============  ===============  ============================================
``swag_slice``             about 25,000     31,986           13,023 registers, 7,872 of them the record buffer
``swag`` (own cells)       about 14,000     41,524           18,686 registers, most of them the command queues
engine, eight slices       about 214,000    297,412          8 x 31,986 + 41,524
=========================  ===============  ===============  ============================================

Both levels came out above their estimates, and neither was padded or cut to meet them. The slice's record buffer of 64 entries holds 7,872 flops on its own, and the per-slot valid, applied, age, idle and open-pane flags another 1,792. At the top, eight command queues of sixteen 63-bit entries with four write ports each take about 18,000 cells, and the result and spill merge chains about 7,300. The corrected planned sizes are therefore about 32,000 cells for a slice, about 41,000 for the top's own logic and about 297,000 for the engine.

``NUM_SLICES`` is 8. The plan takes the value from 6 to 8 that comes nearest the planned 214,000 cells among those that meet the throughput target. Only 8 meets it. With hashed keys each slice of eight sees half an event per cycle at four offered, and a slice takes about 0.63 per cycle during a window-8 sweep of the sustained workload, so eight slices carry the load with margin only in their input buffers (the sustained workload needed 16-entry slice input buffers to reach 4.00). Seven or six slices would each see 0.57 or 0.67 events per cycle, above what a slice takes during a sweep, so ingest would stop at every close. The key hash also takes the slice from three hash bits (Interface, section Key hash), which fits eight slices exactly.

The locked planned sizes were first 50,000 cells for the slice and 28,000 for the top, twice the requirements' estimates of 25,000 and 14,000, which held the top's own logic to 42,000 cells. They are now the corrected sizes above, 32,000 and 41,000 cells, and the size check allows 1.5 times each (48,000 and 61,500).

The requirements' estimate of about 214,000 cells and 96 macros for the placed engine stays below what was built. As placed, a slice holds 38,559 instances (12 SRAMs, 3,258 taps, and scan flops and repair buffers beside the synthesized logic) and the top 63,160 (eight slices and 10,496 taps), so the engine holds 371,624 instances with 96 macros. The difference comes from the register count of the full RTL above, which no stand-in was made to reduce, and from the taps and placement repair that the estimate did not count.
