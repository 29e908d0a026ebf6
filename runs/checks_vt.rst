SLVT share of the slice, the top and the engine
===============================================

``make check-vt`` counts the kit's cells by threshold flavour (names ending in ``_L``, ``_R`` and
``_SL``) on the newest stage of each level, with tap and fill cells left out, and takes the engine
as the top's own cells plus eight slices. The limit is 25% SLVT at every level.

The first run read the slice's synthesized netlist, because its placed and routed files were
older than a new synthesis, and the top's placed DEF:

.. code-block:: text

   slice: build/swag_slice/1_synth.v (stage 1_synth), 0 tap and fill cells left out, 12 other instances
   pass  slice      32249 cells  LVT 694 (2.2%), RVT 31078 (96.4%), SLVT 477 (1.5%)  limit 25%
   top: build/swag/3_place.def (stage 3_place), 10496 tap and fill cells left out, 8 slice instances
   pass  top        52251 cells  LVT 4511 (8.6%), RVT 43362 (83.0%), SLVT 4378 (8.4%)  limit 25%
   pass  engine    310243 cells  LVT 10063 (3.2%), RVT 291986 (94.1%), SLVT 8194 (2.6%)  limit 25%

=======  ============  ========  ======
Level    Stage         Cells     SLVT
=======  ============  ========  ======
slice    1_synth       32,249    1.5%
top      3_place       52,251    8.4%
engine   both          310,243   2.6%
=======  ============  ========  ======

An earlier run on the slice's clock-tree DEF (4_cts) read 38,405 cells with 3.7% SLVT, since the
tree is built of SLVT ``BUFx12f`` cells and repair adds more. The top gains SLVT in placement
repair. Every level passes with a wide margin.

The check fails on ``tests/cases/checks/vt_share_slvt_heavy.v`` (4 of 10 cells SLVT), which
``make check-vt-bad`` shows. The routed top has not been counted yet.
