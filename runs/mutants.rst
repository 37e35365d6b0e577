Mutant survivor of the default draw
===================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control
logic, and the bench must catch 26 and 14 of them. The check was run on the RTL
and testbench of commit ``3e9efb4``::

    signoff run signoff/cbus.toml --only mutants -j 4 --out OUT

It passed with one survivor::

    pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    note: survivor 19 (all): rtl/cbus_clkmux.sv:9: g_target[0].u_tgt.u_read.g_index[0].u_index_gate.clk stuck at 1 at pin A1 of u_clkgen.u_ring_mux.u_mux

Cause
-----

Mutant 19 holds pin A1 of the ring clock mux (``u_clkgen.u_ring_mux.u_mux``) at 1.
The net on A1 is ``clk_core``, which the report names after one of its aliases,
the clock input of an index FIFO gate. The mux selects A1 only while
``test_mode`` is 1, when the ring domain runs on ``clk_core``. Every run held
``test_mode`` at 0, so the ring node took its clock from ``clk_ring`` on A0, and
the mutant changed nothing that any run could see.

The mutant is visible at the ports. With ``test_mode`` at 1 the ring clock stays
high, the ring node stops, and no frame comes back on ``ring_out_valid``.

Fix
---

``test=ring`` now ends with the ring in test mode. ``test_mode`` rises with
``scan_en`` at 0, as in a capture cycle, at a time when both clocks are low, and
the testbench's ring master follows the node onto ``clk_core``. Two frames for
other nodes must pass unchanged. ``test_mode`` then falls, and a read of SCRATCH
must return the value written before. With A1 tied to 1 in a copy of
``rtl/cbus_clkmux.sv``, the simulator fails the run::

    ERROR 159702000 cycle 13308: frame for node 5 did not pass unchanged
    ERROR 160230000 cycle 13352: frame for node 0 did not pass unchanged
    BENCH FAIL

The same command on commit ``b50c77e`` gave the figures below, and
``mutants.csv`` lists mutant 19 as caught by ``test=ring``.

=====================  ==============  ==============
Figure                 ``3e9efb4``     ``b50c77e``
=====================  ==============  ==============
All modules            29 of 30        30 of 30
Control logic          20 of 20        20 of 20
Survivors              19              none
=====================  ==============  ==============

Not checked
-----------

The test-mode step has not been simulated on the synthesized or routed netlist,
which sign-off's gatesim check does. There, ``scan_en`` at 0 selects the
functional input of every scan flop, so the step should behave as on the RTL.
Only the default draw was run, not other seeds.
