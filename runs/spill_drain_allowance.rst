Spill drain allowance: why the spill case fails its drain bound at full ready
==============================================================================

The engine bench's ``spill`` case, run with the emit and spill ports always ready, fails the
bench's drain allowance on both revisions. Sign-off runs it with the spill port ready half the
time, and the bench compares a drain with its allowance only when every port argument is at full
ready, so sign-off never meets the failure. The cause is the allowance, not the design. A close
that follows a storm of tag misses waits behind them at one spill record a cycle for the whole
engine, and the allowance does not count that wait.

The run is ``make engine-spill-drain`` at the commit that adds it, on the release 1.2 RTL. It runs
the bench with ``+test=spill +seed=5`` and no port arguments, inside a probe module
(``tests/probes/spill_drain_probe.sv``) that logs the spill port and each slice's issue stage in
every cycle. ``tests/probes/spill_drain.py`` then splits each failed drain. Seeds 1, 2, 3, 7, 9
and 11 give the same run cycle for cycle, since at full ready the seed draws nothing that changes
the stimulus.

.. code-block:: text

   sweep 2: 1 closes, 64 records drained in 386 cycles, 68 events taken in 386 offered cycles
   BENCH FAIL cycle 1304: 64 records drained in 386 cycles, over the bound of 112
   sweep 4: 1 closes, 3 records drained in 169 cycles, 0 events taken in 0 offered cycles
   BENCH FAIL cycle 3036: 3 records drained in 169 cycles, over the bound of 82

   drain of 64 records, edges 918 to 1304: spill port busy in 387 of 387, 386 spill records owed after the watermark beat's edge
     slice 0: close taken at 1278, 51 events issued ahead of it, 305 cycles with an event at the head and no spill room
     slice 1: close taken at 1148, 30 events issued ahead of it, 196 cycles with an event at the head and no spill room
     slice 7: close taken at 1161, 32 events issued ahead of it, 207 cycles with an event at the head and no spill room
   drain of 3 records, edges 2867 to 3036: spill port busy in 170 of 170, 177 spill records owed after the watermark beat's edge
     slice 4: close taken at 3014, 48 events issued ahead of it, 95 cycles with an event at the head and no spill room

Earlier records quote only the first of the two failures. The ECO revision, run the same way from a scratch copy of the RTL with the ECO patches applied, gives the same two failures with the same figures.

Cause
-----

At the watermark beat of the second close every slice holds 29 to 51 tag-miss events ahead of the
close, in its top command queue and its input buffer, and every spill queue holds six or seven of
its eight entries. An event issues only while its slice's spill queue has room (Specification,
section Issue rules), and the queue pops in arrival order (Specification, section Ingest and
crossbar), so each slice takes its close only once the misses ahead of it have left. The spill
port carries one record a cycle for all eight slices and the late link (Specification, section
Result merge and emit framing), and it transfers a record in every cycle from the watermark beat
to the ``tlast`` beat. The sweeps themselves take 14 to 18 cycles, the record buffers never hold
more than one record, and the emit port is never stalled. The fourth sweep's three records wait
in the same way behind 148 events of slices 4, 5 and 6.

The allowance is ``64 + sum over closes (max(R/2, 2 x busiest slice's keys, drain floor) + 16)``,
and its comment in the bench assumes an empty command path at the watermark beat. The Interface
chapter (section Throughput and latency) counts a sweep from the close at the head of a slice's
input buffer and gives no bound on the time from a watermark beat to ``tlast`` while misses are
queued ahead of the close.

What the documents support
--------------------------

An allowance that holds under the documents adds the spill records that are owed at the watermark
beat, counted once for each drain: the records whose events were taken up to that beat and that
have not yet left the spill port. The bench already counts them per source (``spill_backlog``),
and the probe reads that count. For the two failed drains they are 386 and 177 after the
watermark beat's edge, which gives 498 and 259 cycles against 386 and 169 taken. Misses of later events from other slices can also share the
port during the drain; none did here, and a general bound must add them too.

Not changed
-----------

The bench is not changed here, since it is an input of release 1.2's sign-off runs. The failure
stays listed as a miss of the bench's allowance, with this cause. Six of the twelve runs that
sign-off makes give a port argument below full ready (``window8``, ``clear``, ``spill``, ``reset``,
``stress`` and ``window3``), so their drains are checked only against the lower bound of two records
a cycle. The check is turned off per run by the arguments, not per drain by whether back-pressure
came.
