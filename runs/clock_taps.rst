Clock distribution by hand
==========================

The depth-12 layout signed off, but its clock report put the latest sink 4.301 ns after the
pin at the slow corner, against the limit of 3.5 ns. This record covers the cause, the three
structures that were tried and the one that met the limit.

Cause
-----

The tree builder drew an H-tree from the sinks' centre, 13 levels deep, and balanced every
branch to its deepest one. It moved the ``clk_half`` divider gate into its own tree at
(896, 588), so the gate's output came 1.89 ns after the pin, and the divided tree below it
took another 2.41 ns. Every other sink was then padded to match, with chains of clkbuf_1 on
short branches::

    clock       sinks  min early   max late  late span      limit  latest sink
    clk_core     7363      3.466      4.301      0.470      3.500  g_target[3].u_tgt.u_pull_buffer.u_macro/clk0
    clk_half      790      3.363      4.301      0.584      3.500  g_target[0].u_tgt.cmd_len[1]$_DFFE_PP0P_/CLK

Even the nearest sink was 3.47 ns from the pin. The limit therefore needs fewer levels on the
long paths, not a better balance.

Structures tried
----------------

The upper levels are now drawn by ``flow/clock_taps.tcl``. Sinks are grouped into taps by
region and kind, and the tree builder builds only the leaves below the taps (``-clk_nets``).
Each structure was judged at placement with the slow corner, from the tap table that
``flow/clock_pads.tcl`` writes before padding.

1. A star of clkbuf_16 lines, one from the root to each tap, with a repeater every 900 um.
   The root carried 34 lines and its slew reached 0.46 ns. Each 900 um stage took about
   0.45 ns, because clkbuf_16 takes 0.48 ns into 0.2 pF at this corner. Latest tap, before
   padding: 4.26 ns.
2. A shared spine of clkinv_16, which takes 0.26 ns into 0.2 pF, with a stop at each row of
   taps. Each stop drove its next stop, a row line and a local driver, about 0.45 ns a stop,
   and some local drivers carried nine taps. Latest tap: 4.78 ns.
3. A line of its own for each row, local inverters for at most three taps each, and bank
   gates split into taps of at most 12 gates, which the tap drives without a tree. Express
   stages with one load took 0.20 to 0.25 ns for 900 um. Latest tap at placement: 3.39 ns,
   a bank-gated register of ``u_bus``.

The third structure was kept. Delay cells at the inputs of the direct taps then bring every
tap within 0.1 ns of the latest one, in up to three passes, because a pad lightens its driver
and speeds up the tap's neighbours. That run (commit ``1c0cac0``) met the insertion limit at
3.442 ns routed.

Review of the structure
-----------------------

A review of the structure as built, by reviewers who had no part in it, worked three cases
through the routed layout of ``1c0cac0`` (R14 to R16 in the review table):

* The ring clock mux's ``clk_core`` input had been padded like any tap. In shift mode the ring
  tree follows the mux, so ``scan_clk`` reached a ring flop 4.452 ns after the pin, and 17
  hold paths into the ring domain failed at the slow corner (worst -0.885 ns). The mux now has
  a tap of its own that is never padded.
* One gated tap drove three skid-buffer gates with two-level leaf trees and the pull
  engine's bus gate with a five-level one, and 96 register pairs had 0.636 to 0.638 ns of
  skew. Gates are now padded one by one at their clock inputs.
* The clock report took only each endpoint's worst setup path and so reported 0.580 ns for
  those pairs. It now pairs every register with its whole fan-in.

Each pad cell is now timed once and the pads are chosen from those delays, since timing every
pad where it goes took over 15 minutes with the gates as separate groups. The cells measured
1.132 ns (clkdlybuf4s50_2), 0.714, 0.544 and 0.359 ns (clkbuf_2).

Result
------

The routed layout was measured by the flow's clock report, with extraction by the maximum
and minimum rules, one corner a session. The last column is ``make final`` at commit
``60da900``, which has this clock structure and splits detoured nets in detailed routing
(``signoff_trunk.rst``). At ``aadb052`` the same structure gave 3.387 ns and 0.456 ns.

=============================== ============== ============== ============== =========
Figure, slow corner             Stock tree     ``1c0cac0``    ``60da900``    Limit
=============================== ============== ============== ============== =========
clk_core latest sink            4.301 ns       3.442 ns       3.381 ns       3.5 ns
clk_half latest sink            4.301 ns       3.280 ns       3.331 ns       3.5 ns
clk_qtr latest sink             4.281 ns       3.294 ns       3.277 ns       3.5 ns
clk_ring latest sink            1.172 ns       1.288 ns       1.284 ns       3.5 ns
Worst skew, register pairs      0.471 ns       0.638 ns       0.443 ns       0.6 ns
Setup slack (flow)              +0.789 ns      +0.872 ns      +0.825 ns      0
Hold slack, fast corner (flow)  +0.037 ns      +0.095 ns      +0.097 ns      0
Instances (flow count)          35,892         36,110         34,565
=============================== ============== ============== ============== =========

The skew of the stock tree and of ``1c0cac0`` is the worst register pair, as the report now
measures it (the stock tree's from the report run again on its layout, ``1c0cac0``'s from the
review). The clock lines take 102 inverters and 74 taps, and the run placed 202 pads. At the
fast corner the latest sink is 1.305 ns and the worst pair skew 0.171 ns.

Weak points: the insertion delay is met by 0.119 ns at the slow corner. The padding is
measured at the slow corner with placement parasitics only. The smallest pad step is
0.359 ns, so a group less than about 0.39 ns behind the window is left as it is. Sign-off's
clock checks on this layout are in ``signoff_trunk.rst``.
