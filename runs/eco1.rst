ECO 1 in metal on the base layout
=================================

ECO 1 clears CTRL bit 0 at a core reset and adds the read-only register REV at 0x05, which
returns 0x01 (the specification's Release 1.1 section). It starts from the signed-off final
database of the base with spare cells (``runs/spares.rst``) and changes metal only.

Change
------

``eco/eco1_edit.tcl`` finds every register and gate of the change by name and by structure,
takes the nearest free spare of each kind, and rewires it. It used 19 spare gates and the HI
output of one tie cell, all from the register groups at the ring responder and the CSR::

    eco1: spare_ring_resp_nor4_2_16    nor4_2   at 776.5 1263.4 um, 64.1 um from its target
    eco1: spare_ring_resp_and4_2_17    and4_2   at 780.6 1263.4 um, 59.9 um from its target
    eco1: spare_csr_a21o_2_5           a21o_2   at 777.2 1385.8 um, 113.7 um from its target
    eco1: spare_ring_resp_or2_2_10     or2_2    at 779.5 1258.0 um, 80.1 um from its target
    eco1: 20 spares used, 44 nets to route

=====================================  ==============================================
Part                                   Gates
=====================================  ==============================================
0x05 decode, qualified by idle         nor4, nor2, and4, inv, and2, buf_4
REV bits 7:0                           one a21o each, second input on a tie output
No-register status of a read of 0x05   nand2 on the read-data capture enable, and2
CTRL bit 0 clear at reset              inv of a local ``rst_n``, two or2 that force
                                       the old input gate's A1 and B1 high in reset
=====================================  ==============================================

``eco/eco1_route.tcl`` then reads the edited DEF in a session of its own, makes every other
net special, keeps the wires of the 7,491 nets within 100 um of the change as special shapes,
and routes the 44 changed nets on met1 to met3. The router found no violation, with
4,746 um of new wire (160 um on met1, 2,424 um on met2, 2,161 um on met3). The changed nets'
wiring is spliced into the edited DEF, and ``make eco1_wiring`` compares it with the base::

    compare: 38802 nets held, 1602 of them clock nets, 44 nets routed again
    compare: layers and vias of the rerouted nets before: L1M1_PR M1M2_PR M2M3_PR M3M4_PR M3M4_PR_R li1 met1 met2 met3 met4
    compare: layers and vias of the rerouted nets after: L1M1_PR M1M2_PR M2M3_PR li1 met1 met2 met3
    compare: PASS (every other net, clock nets included, is wired as in the base)

Of the 44 nets, 20 are new and 24 existed. Those 24 lost or gained a pin, so their wires were
routed again whole. The old wires of 12 of them used met3 and of 7 also met4. So li1, met1 to
met4 and the vias up to via3 change, met4 and via3 only by removal. via4 and met5 keep the
base's shapes, and sign-off's frozen table holds them. ``make eco1_wiring_bad`` moves one
point of one clock net in a copy of the ECO's DEF, and the comparison fails on it.

Fixes made with spares and metal
--------------------------------

The flow's check of the ECO's layout (both modes, both corners, extracted parasitics) found
three faults on the way, which are review rows R20 to R22.

==============================================  ==========================  ==================
Draw                                            Worst                       Fix
==============================================  ==========================  ==================
and2 on the CTRL input, 87 um from its o21ai_0  slew 1.15 ns (limit 0.75)   force the o21ai's
                                                                            inputs instead
active-high reset from the test-mode mux        slew 8.5 ns, setup -5.5 ns  local inverter
REV gates nearest their registers               slew 0.97 ns                nearest the driver
or2 gates routed on met1 and met2 only          slew 0.85 ns                met3 allowed
B1's or2 taken second, 95 um from its a21oi_1   slew 0.78 ns                B1 first, nearest
                                                                            its driver
Final                                           no violation                \-
==============================================  ==========================  ==================

The final layout in the flow's own timing::

    cbus_eco1: func_slow   setup    1.023 ns  hold   0.335 ns  electrical 0
    cbus_eco1: func_fast   setup    4.215 ns  hold   0.054 ns  electrical 0
    cbus_eco1: shift_slow  setup   12.275 ns  hold   0.432 ns  electrical 0
    cbus_eco1: shift_fast  setup   16.955 ns  hold   0.098 ns  electrical 0

The clock check of the ECO's layout gives a latest sink of 3.380 ns and a worst pair skew of
0.378 ns at the slow corner, 1.298 ns and 0.130 ns at the fast one, in both modes, as for the
base. The clock nets keep their wires, but the new wires beside them change their coupling, so
a few latencies move by up to 2 ps (``clk_ring``'s latest sink from 1.303 to 1.305 ns).
Nothing was left that spares and metal could not fix.

Sign-off
--------

``make eco1_signoff THREADS=8`` at ``f26ac50`` ran the whole sign-off of
``signoff/cbus_eco1.toml`` and the ECO's own checks in 46 minutes 22 seconds::

    PASS  equiv        6 of 6 items passed, 178 s
    PASS  bench        16 of 16 items passed, 220 s
    PASS  frozen       9 of 9 items passed, 553 s
    PASS  slack        42 of 42 items passed, 710 s
    PASS  lvs          11 of 11 items passed, 1723 s
    PASS  drc          3 of 3 items passed, 2737 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL cbus_eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check of the change passed, lock, design, structure, crossings, rtl, gatesim, mutants
(30 of 30, 20 of 20), coverage (100% of lines and branches), antenna, electrical, power and
IR among them. The record failed because ``runs/signoff.csv`` had no row for the new
configuration, which only a run with ``--record`` writes. The frozen figures are cells added
0, removed 0, resized 0 and moved 0, and 44 nets rerouted, against the goals of 0 and at most
50. The own checks passed: ``eco1_wiring`` and its bad input, the clock check, the scan shift
through all 16 chains and the four-state reset check on the ECO's netlist.

Worst path of each mode in sign-off's timing, over its three corners:

======  =====  ==========  ==========================================================
Mode    Check  Slack       Path
======  =====  ==========  ==========================================================
func    setup  +1.029 ns   ``pull_data_valid[0]`` to ``u_pull.accept_target[1]``, ss
func    hold   +0.086 ns   ``qdr1_push_data[2]`` to ``g_target[1].u_tgt.u_read.push_in_data[2]``, ff
shift   setup  +12.229 ns  ``scan_en`` to ``u_pull.pbuf_wr_en[1]`` (SCE), ss
shift   hold   +0.091 ns   ``qdr1_push_data[2]`` to ``g_target[1].u_tgt.u_read.push_in_data[2]``, ff
======  =====  ==========  ==========================================================

The paths through the new gates keep a wide margin: setup into ``u_csr.count_enable`` from
the core reset synchronizer +4.164 ns, into ``u_ring_resp.ack_nr`` from ``req_addr[2]``
+5.717 ns and into ``ack_rdata[0]`` +6.384 ns at the slow corner. Power on the patched
workload, which runs the counters, is 97.6 mW against 98.6 mW for the base on its own
workload, IR drop 0.061%, port skew 0.254 ns.

Testbench changes
-----------------

The patch changes only ``tb/cbus_tb_tests.svh``. These base checks changed with the
behaviour; every other check holds unchanged.

======================  ==================================  ==========================================
Run                     Release 1.0 check                   Release 1.1 check
======================  ==================================  ==========================================
``test=ring``           CTRL reads 1 after reset            CTRL reads 0 after reset
``test=ring``           a read of 0x05 answers with no      REV reads 0x0000_0001 with a clean status;
                        register (status 101)               a write to it gives status 101 and changes
                                                            nothing; the missing-register read moves
                                                            to 0x06
``test=ring``           CTRL written 0 before a core reset  CTRL written 1 and read back before it
``test=ring``           CTRL reads 1 after a core reset     CTRL reads 0 after a core reset
======================  ==================================  ==========================================

New checks: ``test=reset_core`` arms CTRL to 1 before every core reset (about 190 in the reset
sweep) and reads 0 after it, and reads all 16 counters as 0 after traffic that follows each
mid-traffic reset. ``test=reset_both`` does the same after a random start, then writes CTRL
and checks that the counters equal the testbench's counts. ``test=reset_ring`` reads CTRL 0
after power-up and sees a written 1 survive every ring reset. ``test=workload`` writes CTRL
bit 0 before its traffic, so that power counts the counters running. On the release 1.0 RTL
the patched testbench fails ring, reset_core, reset_ring and reset_both, and passes the
other eight runs. Three faulty copies of the patched RTL (REV writable, the CTRL decode on
two address bits, REV value 0) each failed ``test=ring``. No mutant of the default draw fell
on the changed lines.
