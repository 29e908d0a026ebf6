Top clock tree 1: a register tree per region, balanced at the root
==================================================================

The top's tree is built by ``flow/top/cts.tcl`` in three parts. A trunk buffer under the ``clk``
pin in the north strip drives one span down the channel between the second and third slice
columns to a root in the central channel. From the root, a branch buffer midway between each pair
of slice columns feeds a tap at each column, which drives the clock pins of the north and south
slice 12 um apart across the channel. The top's own registers are cut into eight regions (north
and south strips and central channel, each halved at the middle of the die, and the ingest and
emit strips), each with a root at the middle of its sinks, fed along the channel with a repeater
every 110 um. The tree builder builds each region's tree from its root, with a build clock defined
there so that the hand-placed trunk and taps stay. Every branch but the latest is then padded with
tree buffers beside the root until the mean arrival at its sinks, the slice pins' plus the slice's
own mean insertion (217.9 ps at SS from the slice's routed run), is within 8 ps of the latest.

What the first tries showed
---------------------------

These tries ran on an earlier placement of the engine (52,251 cells) and the slice's views of
that time, so only their differences count.

* One tree for all top registers from the root was 12 to 19 buffers deep and put the registers at
  589 ps at SS, which with the slice's insertion gave 622 ps flat, over the 595 ps cap.
* Building it with the register net named to the builder, so that the trunk stayed, left the
  nets behind the clock gates unbuffered: a gated net reached 1,724 ps of slew and the balancing
  chains made the tree 46 deep.
* One branch buffer for four slice pins gave 242 ps of slew at the pins, hence the column taps.
* With five regions, the south strip's tree, along the whole width, was 9 to 11 deep (346 to
  397 ps from its root) and the north strip's rose by 110 ps because the builder delayed one
  tree for another. The long regions are now halved, and each tree is built as fast as it can be.
* A balancing target that followed the latest branch climbed with each overshoot of 14 ps, by
  over 100 ps. The target is now the latest branch as first measured.

Result
------

On the committed placement of the engine (top_rtl_6 RTL, 57,235 cells after the tree, slice views
of 145.04 x 144.99 um), from ``reports/4_cts.insertion.rpt``; the flat figures add the slice's own
insertion (196.2 to 240.1 ps at SS, 120.0 to 147.3 ps at FF) to each slice pin's arrival:

======  =====================  ==============  ==============  ==============  ========
Corner  Sinks                  Min (ps)        Mean (ps)       Max (ps)        Skew
======  =====================  ==============  ==============  ==============  ========
SS      top registers, 17,955  549.1           566.1           584.3           35.2
SS      slice clock pins, 8    351.2           352.1           352.8           1.6
SS      flat, both levels      547.4           570.0           592.9           45.5
FF      top registers          375.0           391.3           433.6           58.6
FF      slice clock pins       245.8           246.6           247.3           1.5
FF      flat, both levels      365.8           379.3           433.6           67.9
======  =====================  ==============  ==============  ==============  ========

After repair with SS and FF loaded and detailed placement, setup is +2.2 ps at SS (TNS 0) and
hold +7.1 ps, on estimated wires.

The insertion meets the 595 ps cap by 2 ps, with no margin. The south-west strip's tree is the
cause: it came out 8 to 11 buffers deep, 322 to 342 ps from its root, where the other seven took
139 to 226 ps, so the other branches were padded with 178 buffers in all to meet it. Its sinks
were not examined. Splitting that strip further, or placing its root by the spread of its sinks
rather than their mean, is the next try. Without that branch the tree would end about 100 ps
earlier.
