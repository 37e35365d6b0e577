Integration
===========

``cbus`` is a hard block of 2,853.48 x 1,783.425 um with eight SRAM macros in
two rows along its south side. The engines connect along the north edge, the
coprocessors along the south edge and the register ring on the west edge, and
``clk_core`` enters on the west edge near the southwest corner. The behaviour
at the ports is given in the Interface document and the structure in the
Specification.

Every layout carries release 1.1's function with ECO 2. Unless a table or
paragraph names another run, the figures are flow figures of the base grade's
layout of ECO 2 at ``9cc0f9e``, built by ``make eco2_layout``, which is the
database of its hand-off views. Positions are read from its DEF
(``build/eco2/pnr/cbus_final.def``), and clock figures from the reports that
the flow writes to ``build/eco2/pnr/reports``. Its pins, macros, keep-outs,
supply straps and outline are those of release 1.1, placed by the same scripts,
and the hand-off checks hold grade 91's, the low-power layout's and the compact
derivative's pins to them. The
slow corner is ss, 1.60 V, 100 C and the fast corner ff, 1.95 V, -40 C.


Pins
----

A signal pin is a shape 2 um long at the die edge, on met2 (0.14 um wide)
on the north and south edges and on met3 (0.3 um wide) on the west edge. The
east edge has no pins. Positions are pin centres, given as x from the west
edge for the north and south edges and as y from the south edge for the west
edge. On the south and west edges the groups follow each other in the order
of the table. On the north edge the engine buses interleave by engine, as the
second table shows. Each bus runs in ascending bit order towards the east or
the north.

=====  ===========================================  =====  =========  =========  =====
Edge   Bus or pin group                             Pins   From (um)  To (um)    Layer
=====  ===========================================  =====  =========  =========  =====
north  ``cmd_valid``                                8      31.51      2498.49    met2
north  ``cmd_ready``                                8      34.73      2501.71    met2
north  ``cmd_data``                                 512    37.95      2710.55    met2
north  ``pull_data_valid``                          8      247.25     2714.23    met2
north  ``pull_data_ready``                          8      250.47     2717.45    met2
north  ``pull_data``                                256    253.69     2821.87    met2
north  push bus 0 and ``push_ready[7:0]``           56     1307.55    1400.47    met2
north  pull request (``pull_req_*``)                30     1402.31    1451.07    met2
north  push bus 1 and ``push_ready[15:8]``          56     1452.91    1545.83    met2
south  dram ports                                   123    31.51      423.43     met2
south  qdr0 ports                                   123    428.95     1352.17    met2
south  ``phase_half``                               1      1419.79    1419.79    met2
south  ``phase_qtr``                                1      1429.91    1429.91    met2
south  qdr1 ports                                   123    1497.53    2420.75    met2
south  hash ports                                   123    2426.27    2821.87    met2
west   ``clk_core``                                 1      15.30      15.30      met3
west   ``rst_core_n``                               1      24.82      24.82      met3
west   ``test_mode``                                1      35.02      35.02      met3
west   ``scan_en``                                  1      45.22      45.22      met3
west   ``scan_in[i]`` and ``scan_out[i]`` in pairs  32     85.34      994.50     met3
west   ``clk_ring``                                 1      1031.22    1031.22    met3
west   ``rst_ring_n``                               1      1036.66    1036.66    met3
west   ``ring_in_valid``, ``ring_in_data``          9      1041.42    1081.54    met3
west   ``ring_out_valid``, ``ring_out_data``        9      1086.30    1126.42    met3
=====  ===========================================  =====  =========  =========  =====

The north edge holds 942 pins, the south edge 494 and the west edge 56, which
with the two supply pins makes 1,494.

Each engine's command and pull data pins lie together, in the order
``cmd_valid[e]``, ``cmd_ready[e]``, ``cmd_data[64e+63:64e]``,
``pull_data_valid[e]``, ``pull_data_ready[e]`` and ``pull_data[32e+31:32e]``,
100 pins an engine. The middle group of 142 pins sits between engines 3 and 4,
so those two engines have narrower spans and a finer pitch.

======  =========  =========  ==========
Engine  From (um)  To (um)    Pitch (um)
======  =========  =========  ==========
0       31.51      354.89     3.22, 3.68
1       358.57     711.39     3.22, 3.68
2       715.07     1068.35    3.22, 3.68
3       1071.11    1305.71    2.30, 2.76
4       1548.13    1782.27    2.30, 2.76
5       1785.03    2138.31    3.22, 3.68
6       2141.99    2494.81    3.22, 3.68
7       2498.49    2821.87    3.22, 3.68
======  =========  =========  ==========

A push bus group holds, in this order, the bus's bit of ``push_valid``, its
fields of ``push_engine``, ``push_xfer`` and ``push_ctx``, its bits of
``push_last`` and ``push_err``, its 32 bits of ``push_data`` and its eight
``push_ready`` bits. The middle group has a pitch of 1.38 to 1.84 um.

Each target's 123 pins run in the order ``T_cmd_valid``, ``T_cmd_op``,
``T_cmd_len``, ``T_cmd_addr``, ``T_cmd_arg``, ``T_cmd_credit``,
``T_wr_valid``, ``T_wr_data``, ``T_wr_last``, ``T_wr_credit``,
``T_push_valid``, ``T_push_data`` and ``T_push_err``. The qdr0 and qdr1 pins
lie below the macros of their target in row A at a pitch of 7.36 to 7.82 um.
The dram and hash pins, whose macros are in row B, take the outer ends of the
south edge at a pitch of 2.76 to 3.68 um and reach their macros through the
west and east margins.

The scan pins of chain i are ``scan_in[i]`` and ``scan_out[i]``, 29.2 um apart,
and chain i + 1 follows about 58.5 um further north. Their positions are
listed with the chains under Test mode.

The block is node 1 of the register ring. Its frames, its registers and the
delay of a byte through it are given in the Interface document, section
Register ring.


Macros and keep-outs
--------------------

The macros are fixed by the floorplan script, which finds them by their
master names. Pull buffers (``g_target[t].u_tgt.u_pull_buffer.u_macro``) are
sky130_sram_2kbyte_1rw1r_32x512_8, 683.1 x 416.54 um, and push buffers
(``g_target[t].u_tgt.u_push_buffer.u_macro``) are
sky130_sram_1kbyte_1rw1r_32x256_8, 479.78 x 397.5 um. Targets 0 to 3 are qdr0,
qdr1, dram and hash.

======  ======  ===  ===========  ==================  ==================
Target  Buffer  Row  Orientation  x (um)              y (um)
======  ======  ===  ===========  ==================  ==================
qdr0    pull    A    FS (MX)      151.80 to 834.90    74.80 to 491.34
qdr0    push    A    N (R0)       876.30 to 1356.08   72.76 to 470.26
qdr1    push    A    N (R0)       1493.62 to 1973.40  72.76 to 470.26
qdr1    pull    A    FS (MX)      2014.80 to 2697.90  74.80 to 491.34
dram    pull    B    FS (MX)      151.80 to 834.90    592.28 to 1008.82
dram    push    B    N (R0)       876.30 to 1356.08   597.04 to 994.54
hash    push    B    N (R0)       1493.62 to 1973.40  597.04 to 994.54
hash    pull    B    FS (MX)      2014.80 to 2697.90  592.28 to 1008.82
======  ======  ===  ===========  ==================  ==================

The orientation is given as the DEF writes it, with the name used by the
floorplan script in parentheses. A pull buffer has its write port 0 facing
north and a push buffer has its write port 0 facing south. The two macros of a
target are 41.4 um apart, the middle column between the push buffers is
137.5 um wide, and the west and east margins outside the pull buffers are
141.7 and 145.4 um wide.

Each macro has a hard placement keep-out of 5 um on each side
(``macro_halo`` in ``flow/settings.tcl``). No standard cell, tap or clock tap
is placed in it, and the power grid's macro connections use the same halo.
The abstract LEF blocks li1 and met1 to met4 over the whole die, so the chip
places and routes nothing over the block, and met5 above it carries only the
block's supply pins.


Clocks
------

``clk_core`` (12.0 ns) enters on met3 at y = 15.30 um on the west edge, and the
root inverter of its tree and the divider gates of ``clk_half`` and
``clk_qtr`` sit beside the pin. ``clk_ring`` (50.0 ns, asynchronous) enters on
the west edge at y = 1031.22 um. The chip drives both pins from its clock tree.
The flow's constraints assume a clkbuf_8 at both pins, and the latencies
below include its delay at ``clk_core``, which is 0.124 ns early and 0.137 ns
late at the slow corner and 0.055 ns early and 0.060 ns late at the fast
corner (``cbus_final.hold.func_slow.txt``, ``cbus_final.setup.func_slow.txt`` and
their fast twins).

The insertion delay is measured from the ``clk_core`` pin to every flop and
macro clock pin, with the derates, on the routed layout with extracted
parasitics. In shift mode all sinks are clocked by ``scan_clk`` from the
``clk_core`` pin, the ring domain included. In functional mode ``clk_ring`` is
measured from the ``clk_ring`` pin. Each cell gives the earliest sink (early
arrival, derate 0.95) and the latest sink (late arrival, derate 1.05) in ns.
The limit is 3.5 ns at both corners.

========  =====  ======  =============  =============
Domain    Sinks  Corner  func           shift
========  =====  ======  =============  =============
clk_core  7363   slow    2.639, 3.442   2.639, 3.442
clk_half  790    slow    2.578, 3.332   2.578, 3.332
clk_qtr   264    slow    2.515, 3.256   2.515, 3.256
clk_ring  296    slow    1.361, 1.542   2.552, 2.858
clk_core  7363   fast    1.001, 1.314   1.001, 1.314
clk_half  790    fast    0.953, 1.263   0.953, 1.263
clk_qtr   264    fast    0.954, 1.234   0.954, 1.234
clk_ring  296    fast    0.503, 0.576   0.985, 1.108
========  =====  ======  =============  =============

The figures are read from ``reports/cbus_final.clocks.slow.txt``,
``cbus_final.clocks.fast.txt``, ``cbus_final.clocks_shift.slow.txt`` and
``cbus_final.clocks_shift.fast.txt``, which also name the latest sink of each
domain. The late arrivals of one domain spread over at most 0.525 ns
(``clk_core``, slow). The chip balances the engines' clock at the
north edge against these latencies, and the hand-off SDC of each corner
states the arrival at the register that its port delays refer to.

The skew of a register pair is the capture latency less the launch latency,
each taken midway between early and late. The report pairs each register
with the registers in the fan-in of its data inputs. The table gives the
worst skew of each group of pairs in ns, against a limit of 0.6 ns.

====================  ======  ==========  ==========  ===========  ===========
Pairs                 Count   func, slow  func, fast  shift, slow  shift, fast
====================  ======  ==========  ==========  ===========  ===========
clk_core, clk_core    119259  -0.500      -0.174      -0.500       -0.174
clk_half, clk_half    9289    -0.394      -0.170      -0.394       -0.170
clk_qtr, clk_qtr      2957    -0.429      -0.153      -0.429       -0.153
clk_ring, clk_ring    1745    -0.035      -0.018      -0.035       -0.018
clk_core to clk_half  42702   0.377       -0.148      0.377        -0.148
clk_half to clk_core  1568    -0.318      -0.103      -0.318       -0.103
clk_core to clk_qtr   14234   0.314       -0.142      0.314        -0.142
clk_qtr to clk_core   556     0.295       0.144       0.295        0.144
clk_ring to clk_core  5468    not timed   not timed   0.177        0.080
clk_core to clk_ring  69      not timed   not timed   -0.160       -0.067
====================  ======  ==========  ==========  ===========  ===========

No register pair joins ``clk_half`` and ``clk_qtr``. The ring pairs are timed
only in shift mode, where a capture cycle joins the ring and core flops on one
clock. In functional mode they are asynchronous crossings.

Coprocessor clocks
~~~~~~~~~~~~~~~~~~

The coprocessor clocks are made inside the block and are not ports. The chip
must clock qdr0, qdr1 and dram at 24.0 ns and hash at 48.0 ns, with rising
edges in step with the block's ``clk_half`` and ``clk_qtr``. A rising edge of
``clk_half`` is the rising edge of ``clk_core`` that ends a core cycle in which
``phase_half`` is high, and the same holds for ``clk_qtr`` and ``phase_qtr``.
Every rising edge of ``clk_qtr`` is also one of ``clk_half``.

``phase_half`` and ``phase_qtr`` are register outputs on ``clk_core`` with the
6.0 ns output budget, placed at the middle of the south edge. Each core reset
sets the phase again, so the chip must restart its coprocessor dividers from
the phase outputs after every core reset. The Interface document, section
Resets, gives the edge at which the divided clocks first rise. A coprocessor
clock that runs one core cycle off the phase takes 12 ns from the paths of one
direction, which then keep 2.0 ns of their 14.0 ns at half rate.


Port budgets
------------

Each port's input or output delay against its clock is given in the Interface
document, section Ports. Hold is constrained with a minimum delay of 0 ns at
all ports. A budget counts from the arrival of the port clock at a register
near the mean of its domain, and each hand-off SDC names that register
(``-reference_pin``) and states its arrival.


Coprocessor ports and the timing model
--------------------------------------

The timing model has two clock pins, ``clk_core`` and ``clk_ring``. The divided
clocks ``clk_half`` and ``clk_qtr`` are made inside the block, so every arc of
the qdr0, qdr1, dram and hash ports refers to ``clk_core``. The model does not
say on which ``clk_core`` edges these ports launch and capture, and the chip
must add that relation against its own coprocessor clocks, which run in phase
with ``clk_half`` and ``clk_qtr`` as given under Clocks.

================  ==================  =====================  ====================
Ports             Clock in the block  Setup multicycle       Hold multicycle
================  ==================  =====================  ====================
qdr0, qdr1, dram  clk_half, 24.0 ns   2 cycles of clk_core   1 cycle of clk_core
hash              clk_qtr, 48.0 ns    4 cycles of clk_core   3 cycles of clk_core
================  ==================  =====================  ====================

The multicycles rest on the divider gates ``u_clkgen.u_half_gate`` and
``u_clkgen.u_qtr_gate``, which pass one ``clk_core`` pulse in two and in four.
On a path from a coprocessor register into the block they count the capturing
clock (``-end``), and on a path out of the block the launching clock
(``-start``), which is ``clk_core`` at the model pin in both cases. For the
half-rate clock ``chip_half`` of the chip, for example::

    set_multicycle_path -setup 2 -end -from [get_clocks chip_half] -to [get_pins u_cbus/qdr0_*]
    set_multicycle_path -hold 1 -end -from [get_clocks chip_half] -to [get_pins u_cbus/qdr0_*]
    set_multicycle_path -setup 2 -start -from [get_clocks clk_core] -through [get_pins u_cbus/qdr0_*] -to [get_clocks chip_half]
    set_multicycle_path -hold 1 -start -from [get_clocks clk_core] -through [get_pins u_cbus/qdr0_*] -to [get_clocks chip_half]

The port budgets (9.6 ns and 19.2 ns) count from the arrival of the divided
clock at a register near the mean of its domain. Each hand-off SDC states
that arrival for its corner, early and late. A chip path that uses no more
than the budget meets the model with the slack that the block itself shows.

The model's setup and hold arcs carry the block's derates, but its
clock-to-output arcs do not. The chip must therefore derate the model as it
derates any cell, 5% early and late. A top that exempts the model reads every
output about 0.22 ns too good at the slow corner, for setup and for hold. No
port path passes through an SRAM, so the 10% derate on the macros is not
missing from the model.

Inside the block an input's delay counts from a register whose clock path
shares the ``clk_core`` port and the divider gate with the capturing register,
and the timer takes the pessimism of that shared part back (60 to 61 ps at
the slow corner, 21 ps at the fast corner). A chip path to the model shares
nothing inside the block, so the model reads that much less slack on the
coprocessor inputs than the block does.

The credits are those that the check of ``make eco1_handoff`` reports on
``qdr0_push_valid`` and ``hash_push_valid`` (59.9 and 61.0 ps slow, 21.0 and
21.4 ps fast). On the four ports that the check times, the model agreed with
the block within 8.2 ps. The 0.22 ns is not reported by the check. It was
found by timing the check's small top at the slow corner once more with the
derate lifted from the model instance alone, which read ``qdr0_cmd_valid`` and
``hash_cmd_valid`` 0.218 to 0.225 ns better for setup and for hold, and the
inputs unchanged. Only the single-clock form of these multicycles was run, in
the small-top check. The ``-start`` and ``-end`` form against a separate chip
clock has not been run.


Resets
------

Both resets are active low, asserted asynchronously and released inside the
block through a synchronizer on the clock of the domain they clear, so the
chip needs no synchronizer for them. ``rst_core_n`` must be held low for at
least 8 ``clk_core`` periods (96 ns) and ``rst_ring_n`` for at least one
``clk_ring`` period (50 ns). The Interface document, section Resets, gives
the outputs during each reset and the first accesses after it, and the
Specification, section Resets, derives both lengths.

The chip must reset the following with ``rst_core_n``:

* The four coprocessors, because the block restarts with 8 command and 8
  write-data credits per target and with empty buffers. The 8 periods give a
  coprocessor that synchronizes the reset on the 48 ns hash clock two edges.
* The transaction state of the engines. The block discards all commands,
  pull requests and pushes in flight and keeps no record of what an engine has
  taken, so each engine must abandon the commands the block has taken, drop
  the pull requests it has taken and give up the reads that wait for push
  words.
* The chip's dividers of the coprocessor clocks, which restart from the phase
  outputs (see Coprocessor clocks).

The chip must reset every node of the register ring together with
``rst_ring_n``, because a ring reset can cut a frame on ``ring_out_valid``.
After the release the ring master keeps ``ring_in_valid`` low for at least one
ring cycle before the first header.

A core reset alone keeps the ring running, and the block answers frames for
node 1 with the error bit set until the core is back. A ring reset alone keeps
the configuration. In test mode the synchronizers pass the reset pins
straight through, and both must be held high while the chains shift.


Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, whose pins are the met5
straps of its grid. The straps run horizontally over the whole die width and
are 3.0 um wide. The 33 ``VGND`` straps are centred at y = 24.48 + 54.4k um
for k from 0 to 32, and the 32 ``VPWR`` straps at y = 51.68 + 54.4k um for k
from 0 to 31, so the two nets alternate at 27.2 um. The straps reach the west
and east die edges, where the chip can join them, or the chip can lay its met5
straps on the same lines. No other met5 shape of the chip may cross the
block.

=====  ==================================  ==========  ==========  ===========
Layer  Shape                               Width (um)  Pitch (um)  Offset (um)
=====  ==================================  ==========  ==========  ===========
met1   rails along the cell rows           0.48        5.44        none
met4   vertical straps, cut at the macros  1.6         55.2        13.8
met5   horizontal straps, the block pins   3.0         54.4        13.6
=====  ==================================  ==========  ==========  ===========

The widths, pitches and offsets are set in ``flow/settings.tcl`` and built by
``flow/pdn.tcl``. Offsets count from the core's lower left corner at
(10.12, 10.88) um, and a pitch is that of one net. The met1 rails join the
met4 straps, and the met4 straps join met5. Each macro keeps its supplies on
its own met4 ring, which is joined by vias from the met5 straps above it.

Static IR drop is held to 3% per rail, with 5 mW assumed for each of the
eight macros. The sign-off run of ECO 2's base grade (``signoff/cbus_eco2.toml``) measured
0.061% (1.10 mV) on ``VGND`` and 0.060% (1.09 mV) on ``VPWR``, both at a pull
buffer, with the supply fed at all met5 pin shapes, since no bump positions
are given. The figure is an estimate and shows little, because every strap is
taken as an ideal source along its whole length. The drops of the block and of
the chip grid add, so the chip must keep its drop up to the block straps
within the rest of the 3%, about 2.9%. The same run measured 97.2 mW at the
typical corner with the activity of the sustained workload of the testbench.


Test mode
---------

The chip holds ``test_mode`` at 1 throughout a test and at 0 outside it. In
test mode ``clk_core`` carries the scan clock at 25 MHz (40 ns), and the ring
domain is clocked from ``clk_core`` through the ring clock mux, so
``clk_ring`` is not used. ``scan_en`` at 1 shifts the chains, with all clock
gates and both divider gates held open. ``scan_en`` at 0 is a capture cycle, in
which every flop takes its functional input. ``scan_en`` must be 0 outside
test. The scan pins and ``scan_en`` have a budget of 20 ns against the scan
clock. Capture is timed at the scan clock's 40 ns only, not at speed.

All 8,695 flops shift through 16 chains from ``scan_in[i]`` to ``scan_out[i]``,
and the macros are in none of them. The ring-domain flops form chain 15 alone.
The other domains are walked by location in the order ``clk_half``,
``clk_qtr``, ``clk_core`` and cut into 15 chains of nearly equal length
(``flow/scan_stitch.tcl``). Where a chain passes from one clock tree to
another, a lockup latch (sky130_fd_sc_hd__dlxtn_1) clocked by the launching
flop's clock and open while it is low holds the bit for half a cycle. The
latches add no shift cycle.

=====  ==============  ===============  =====  ============================  =======
Chain  scan_in y (um)  scan_out y (um)  Flops  Domains                       Lockups
=====  ==============  ===============  =====  ============================  =======
0      85.34           114.58           560    clk_half                      0
1      143.82          173.74           560    clk_half 223, clk_qtr 261,    2
                                               clk_core 76
2      202.98          232.22           560    clk_core                      0
3      261.46          290.70           560    clk_core                      0
4      319.94          349.18           560    clk_core                      0
5      378.42          407.66           560    clk_core                      0
6      437.58          466.82           560    clk_core                      0
7      496.06          525.30           559    clk_core                      0
8      554.54          583.78           560    clk_core                      0
9      613.02          642.26           560    clk_core                      0
10     671.50          700.74           560    clk_core                      0
11     730.66          759.90           560    clk_core                      0
12     789.14          818.38           560    clk_core                      0
13     847.62          876.86           560    clk_core                      0
14     906.10          935.34           560    clk_core                      0
15     964.58          994.50           296    clk_ring                      0
=====  ==============  ===============  =====  ============================  =======

The two lockup latches of chain 1 sit after its last ``clk_half`` flop and
after its last ``clk_qtr`` flop. The longest chain has 560 flops, so a load
takes 560 shift cycles, 22.4 us at 40 ns.

The chains are stitched by location after placement, so their order is known
only from the layout. ``make eco2_layout`` writes it to
``build/eco2/pnr/7_scan_stitch.chains``, one line a member in scan order, with
the chain, the domain (or ``lockup``) and the instance name, and the table
above is counted from it.


Hand-off views
--------------

``make eco2_handoff`` writes the views of the base grade to ``build/eco2/handoff``
from ECO 2's final layout (``build/eco2/pnr/cbus_final.*``) and then checks
that they agree (``scripts/check_handoff.py``). It runs the rules of ``make
handoff`` in ECO 2's folders. The check compares the LEF pins with
the DEF, requires the fast model to be faster than the slow one, times each
hand-off SDC in a fresh timer session against the flow constraints of its
mode, holds all coprocessor pins of both models to ``clk_core``, and times
qdr0 and hash ports of either direction in a small top against each model.
``make handoff_bad`` shows it refusing a renamed LEF pin, swapped corner
models, an SDC that sources a file of the sign-off command, an SDC without one
port's delay and a model with a port timed against ``clk_half``.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Content
     - Made by
   * - ``cbus.gds``
     - merged layout with the kit's cell and SRAM layouts, and the pin shapes
       of met1 to met5 also on the drawing datatype
     - copy of ``cbus_final.gds`` (``flow/gds.py``)
   * - ``cbus.lef``
     - abstract with 1,494 pins, obstructions on li1 and met1 to met4 over the
       whole die, and the met5 straps as pins
     - ``flow/handoff.tcl``, abstract view, in the router from
       ``cbus_final.odb`` without its met5 wires
   * - ``cbus_slow.lib``, ``cbus_fast.lib``
     - timing model of the functional mode at each corner, with arcs against
       ``clk_core`` and ``clk_ring``
     - ``flow/handoff.tcl``, model view, one corner a session, with the
       extracted parasitics and the functional constraints without a driving
       cell on the clock pins
   * - ``cbus.v``
     - routed netlist, without supply pins, taps or fill
     - copy of ``cbus_final.v``
   * - ``cbus_slow.spef``, ``cbus_fast.spef``
     - extracted parasitics with the kit's max and min rules
     - copies of ``cbus_final.slow.spef`` and ``cbus_final.fast.spef``
   * - ``cbus_func_slow.sdc``, ``cbus_func_fast.sdc``, ``cbus_shift_slow.sdc``,
       ``cbus_shift_fast.sdc``
     - constraints of each mode at each corner, with port delays referred to a
       named register, and a header with the commit, the libraries and the
       reference arrivals
     - ``flow/handoff_sdc.tcl``, both modes of one corner a session, without
       the sign-off command's SDC procedures that the flow's constraints use
   * - ``cbus_clocks_slow.txt``, ``cbus_clocks_fast.txt``
     - skew report of the functional mode, with the insertion delay per domain
       and the skew on each pair of domains
     - copies of ``reports/cbus_final.clocks.slow.txt`` and
       ``cbus_final.clocks.fast.txt``
   * - ``cbus_clocks_shift_slow.txt``, ``cbus_clocks_shift_fast.txt``
     - the same report for the shift mode, with the ring pairs
     - copies of ``reports/cbus_final.clocks_shift.slow.txt`` and
       ``cbus_final.clocks_shift.fast.txt``
   * - ``cbus_scan_chains.txt``
     - the scan chains in shift order (see Test mode)
     - copy of ``build/eco2/pnr/7_scan_stitch.chains``

The models cover the functional mode only. Shift-mode timing at the chip uses
the shift SDC files with the netlist and SPEF. The netlist lacks supply pins
and physical cells, so a chip LVS must take the block from its GDS.

``make handoff`` still builds the views of the frozen base layout, without ECO 1
or ECO 2, from ``build/pnr/cbus_final.*`` to ``build/handoff`` with the same
check. Release 1.1 was handed off from ECO 1's layout (``make eco1_handoff``,
rebuilt from release 1.4's commit) and release 1.0 from the layout of
``919867a``. The figures of the sections below name the layouts and runs they
come from, and those of ECO 2's layouts are in its run record.

Grade 91
~~~~~~~~

``make grade91_handoff`` writes the same files for grade 91 to
``build/grade91/handoff`` from the grade's final layout
(``build/grade91/pnr/cbus_final.*``) with ``clk_core`` at 11.0 ns. Every
session that reads the flow's constraints is given the core period: the model
and SDC writers through the flow's stage environment, and the reference
register picker and the timer sessions of the check through the hand-off
rules. Each timing model is written in a session that reads the cell library
and parasitics of its own corner only. The chip clocks qdr0, qdr1 and dram at
22.0 ns and hash at 44.0 ns for this grade, with the same phase outputs and
multicycles as in the base grade.

The check of the grade also compares its abstract with the base grade's
(``build/eco2/handoff/cbus.lef``, which ``make eco2_handoff`` writes and
``make grade91_handoff`` builds first). The SIZE and ORIGIN must be the same,
and so must every pin's name, direction, use, layers and port shapes, so that
the chip's floorplan takes either grade. Antenna figures and obstructions
follow each layout's own wiring and are not compared. The check also requires
each functional hand-off SDC to give ``clk_core`` the grade's period.
``make grade91_handoff_bad`` shows it refusing a copy of the grade's abstract
with ``cmd_valid[3]`` moved 0.46 um east, which it names, and a functional SDC
that states the base's 12.0 ns.

The grade's figures below come from ``make grade91_handoff`` and
``make grade91_handoff_bad`` run in the work tree at ``d94859b``, on the
grade's layout and the base's abstract built for that commit. The changes that
add the abstract and period checks (the hand-off rules,
``scripts/check_handoff.py``, ``grade/grade91.mk`` and two test inputs) and
edits to the Design review and Release notes documents were not committed at
the time. The release 1.1 figures come from the check of
``make eco1_handoff``.

========================================================  ===================  ===================
Figure                                                    Release 1.1          Grade 91
========================================================  ===================  ===================
``clk_core``, ``clk_half``, ``clk_qtr``                   12.0, 24.0, 48.0 ns  11.0, 22.0, 44.0 ns
coprocessor budgets, half and quarter rate                9.6, 19.2 ns         8.8, 17.6 ns
bound on reset pins and ring crossings                    12.0 ns              11.0 ns
port slacks, flow SDC against hand-off SDC                within 0.2 ps        within 2.3 ps
credit on ``qdr0_push_valid``, ``hash_push_valid``, slow  59.9, 61.0 ps        59.6, 59.3 ps
the same, fast                                            21.0, 21.4 ps        20.9, 20.8 ps
model against the block, four ports                       within 8.2 ps        within 4.7 ps
pins and port shapes as the base's abstract               not compared         1,494 and 1,687
========================================================  ===================  ===================

The 2.3 ps of the grade is on the hash ports in the functional mode at the
slow corner, against a tolerance of 3 ps. Every other group of ports agreed
within 0.3 ps. The check, run by hand on the abstracts of the base and of
ECO 1, found them the same and refused the moved pin in a copy of either.


Low-power layout
~~~~~~~~~~~~~~~~

``make lp_handoff`` writes the same files for the low-power layout to ``build/lp/handoff``
from its final layout (``build/lp/pnr/cbus_final.*``), with the base grade's clocks, and
checks them in the same way, its abstract against the base's. The chip sees nothing of the
sixteen SRAM port gates at the pins. The gates sit beside their macros, so the pins, the
abstract and the port budgets are the base grade's, and the latencies that the clock reports
and the hand-off SDC state include the gates' delays where a macro's branch is timed. The
models and SDC files carry the divided clocks with one source pin each, as the base's do,
since the constraints leave ``clk_core`` on the gates. ``make lp_handoff_bad`` shows the
check refusing the base's bad inputs on these views and a copy of the abstract with one pin
moved.

The figures below come from the release runs of release 1.3 and 1.4
(``runs/release_1_3.rst``, ``runs/release_1_4.rst``). The register bank gates of release 1.4 are inside the block and
change no pin or port budget.

========================================================  ===================  ===================  ===================
Figure                                                    Release 1.1          Low power, 1.3       Low power, 1.4
========================================================  ===================  ===================  ===================
``clk_core``, ``clk_half``, ``clk_qtr``                   12.0, 24.0, 48.0 ns  12.0, 24.0, 48.0 ns  12.0, 24.0, 48.0 ns
port slacks, flow SDC against hand-off SDC                within 0.2 ps        within 0.6 ps        within 0.3 ps
model against the block, four ports                       within 8.2 ps        within 10.7 ps       within 7.5 ps
pins and port shapes as the base's abstract               not compared         1,494 and 1,687      1,494 and 1,687
========================================================  ===================  ===================  ===================

In release 1.3 the 10.7 ps was ``hash_push_valid`` setup at the slow corner, where the model
was the more pessimistic, over the check's tolerance of 10 ps. In release 1.4 that port
agrees within 0.3 ps and the check passes (review row R42).

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative fits a chip floorplan slot of at most 4,071,000 um2. Its die is
2,552.0 x 1,595.0 um, its core 2,531.84 x 1,572.16 um with the base's 10 um margin, and its
pins lie on the base grade's edges, on the same layers and in the same order along each edge,
at the positions of the Interface's section Compact derivative. Its ports, port budgets,
clocks, resets, scan chains and registers are the base grade's, with the function of
release 1.1. The chip's power straps land on met5 as for the base.

``make compact_handoff`` writes the derivative's views to ``build/compact/handoff`` from its
final layout (``build/compact/pnr/cbus_final.*``) and checks them as the other layouts' are.
Its abstract is held to the base's pins, each on its edge and in its order, in its own
outline (``--same-pins``), and ``make compact_handoff_bad`` shows that check refusing a copy
with two neighbouring north pins swapped and one with a south pin moved to the west edge.
The check times the views in sign-off's timer, because in the derivative's layouts the
register nearest the mean arrival of ``clk_half`` at the slow corner was a tie between two
registers about 20 ps apart, which the standalone timer split the other way (review row R49). A chip
timer that reads the hand-off SDC uses the register that the file names and sees sign-off's
port slacks.

The figures below are from the work-tree run of the derivative's layout at ``8a9d8c0`` (run
record of the compact derivative).

==================================================  ===========================
Figure                                              Compact derivative
==================================================  ===========================
``clk_core``, ``clk_half``, ``clk_qtr``             12.0, 24.0, 48.0 ns
port slacks, flow SDC against hand-off SDC          equal (in sign-off's timer)
model against the block, four ports                 within 6.4 ps
pins as the base's abstract, edge and order         1,494, the same
==================================================  ===========================

An earlier layout's model was 11.1 ps more pessimistic than the block on the setup arc of
``qdr0_cmd_valid``, through a weak hold buffer in front of the port buffer, and the layout's
repairs now keep off that cell. The model's tables have four loads and four clock slews, so
a chip load far from 1.8 and 18.3 fF is interpolated and may differ from the block by a few ps.

Estimates
---------

The SRAM macros have typical Liberty only, and all runs time them at both
corners with that view and a 10% derate. The following figures rest on it, or
on the assumed macro power, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Figure
     - Value
     - Run
   * - every path that starts or ends at a macro pin
     - as reported
     - the timing reports of ``make eco1``
   * - latency and skew at the 16 macro clock pins, which are sinks of the
       tables under Clocks
     - within those tables, no latest sink and no worst pair at a macro
     - ``reports/cbus_eco1.clocks*.txt`` of ``make eco1``
   * - static IR drop
     - 0.061%
     - sign-off run of ECO 1
   * - power with the workload's activity
     - 97.6 mW
     - sign-off run of ECO 1

The timing models, the SPEF, the pins and the LEF do not rest on the SRAM
views, because no port path passes through a macro and the extraction does
not reach inside one. The macro layouts in the GDS are those of the kit, which
the DRC and LVS of the block take as black boxes.


Open points
-----------

* Only the single-clock form of the coprocessor multicycles was run, in the
  small-top check of ``make handoff``.
* The IR drop is fed over every met5 pin shape, since no bump positions are
  given, so it shows little.
