Reset from a random start
=========================

``make check-reset-random`` runs every reset run of both testbenches (reset alone, in mid-traffic and at its minimum length of 16 cycles, with a transfer offered in the first cycle after it) in the four-state simulator, four times, with every register of each slice started from a random two-state value. In the engine the top's own registers start unknown instead, because its reset tree takes a few edges to reach the slices. The top's own random starts are left to sign-off's gate-level runs, which start every netlist from three random states and from all ones.

The first run, on the slice RTL before commit "Keep the slice's assertions off until the reset register has taken the pin", failed at slice level with seeds 1 and 2 (of 1, 2, 3, 5 and 7). The bench itself printed BENCH PASS, but the slice's own assertions fired at the first clock edge, before its reset register had taken the pin::

   ERROR: rtl/swag_slice.sv:647: [ProcAssertFail] immediate assertion failed

The assertions now also need the reset pin high. With that, all 4 seeds pass at slice level and all 8 runs pass at engine level.

=========  =========  ========================
Level      Runs       Result
=========  =========  ========================
slice      1 x 4      pass
engine     2 x 4      pass
=========  =========  ========================

The engine runs used the working tree's top RTL of the same hour, which was being changed for timing; they are repeated by ``make checks``.

The whole engine from random state
----------------------------------

The engine runs now start every register of the engine, slices included, from a random value
(``--two-state-module swag``). On the first try, with the assertions of the top's modules and of
the slice's submodules gated by their reset alone, seed 4 of the second engine run failed
although the bench printed BENCH PASS: a reset register of the top's tree read as released for
a few edges before the pin's value reached it, and the command port's credit check judged the
random state behind it::

   ERROR: rtl/swag_cmd_port.sv:73: [ProcAssertFail] immediate assertion failed

Sign-off's gate-level runs of the routed top failed the same way from seed 2, on the slice's
command buffer check (run record Top sign-off 1). Every module with an assertion now arms it
through ``check_arm``, once its reset has held for eight edges, which is longer than the four
register stages from the reset pin to a slice's own reset register and shorter than the
specification's 16-cycle minimum. Synthesis drops the flag: the synthesized slice and top are
the same files byte for byte as before. With it, all 12 runs pass:

=========  =========  ========================
Level      Runs       Result
=========  =========  ========================
slice      1 x 4      pass
engine     2 x 4      pass, whole engine random
=========  =========  ========================
