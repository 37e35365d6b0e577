Integration
===========

``cbus`` is a hard block with eight SRAM macros, placed between the engines
along its north edge and the coprocessors along its south edge. Its ports and
their behaviour are given in the Interface document, and its structure in the
Specification.


Clocks
------

``clk_core`` (12.0 ns) enters at the southwest corner and ``clk_ring`` (50.0 ns,
asynchronous) on the west edge. The insertion delay from the ``clk_core`` pin
to every flop and macro clock pin is at most 3.5 ns at the slow corner,
including the divided clocks, and the measured figures per corner are in the
skew report. The chip balances the engines' clock against that insertion delay
at the north edge.

The coprocessor clocks are made inside the block and are not ports. The chip
must clock qdr0, qdr1 and dram at 24.0 ns and hash at 48.0 ns, with rising
edges in step with the block's own ``clk_half`` and ``clk_qtr``. A rising edge
of ``clk_half`` is the rising edge of ``clk_core`` at the end of each core
cycle in which ``phase_half`` is high, and likewise for ``clk_qtr`` and
``phase_qtr``. A coprocessor clock that is one core cycle off that phase
leaves its ports 2.0 ns instead of 14.0 ns, so the chip's dividers must be
started from the phase outputs after every core reset. The Interface
document, section Resets, gives the edge at which they first rise. The
coprocessor port budgets (9.6 ns and 19.2 ns, 40% of the period) count from
the mean arrival of ``clk_half`` and ``clk_qtr`` at the block's port
registers, which the block keeps within 0.6 ns of ``clk_core``.


Resets
------

Both resets are active low and asynchronous, and the block synchronizes their
release. Their minimum lengths are given in the Interface document, section
Resets. The chip must reset the coprocessors together with ``rst_core_n``,
because the block restarts with 8 command and 8 write-data credits per target
and empty buffers. Every transaction in flight at a core reset is discarded,
so the engines must abandon theirs too. A ring reset keeps the block's
configuration, and a core reset alone keeps the ring running. A ring reset can
cut a frame on ``ring_out_valid``, so every node of the ring must be reset
together.


Pins
----

=================================================  ===========================================
Pins                                               Place
=================================================  ===========================================
engine command and pull data, per engine           e-th eighth of the north edge from the west
pull request, push buses, ``push_ready``           middle 240 um of the north edge
coprocessor ports of each target                   south edge, below the target's macros
``phase_half``, ``phase_qtr``                      middle of the south edge
``clk_core``, ``rst_core_n``, test inputs          west edge, within 40 um of the southwest corner
scan chain pins                                    west edge, along the macro rows
ring ports, ``clk_ring``, ``rst_ring_n``           west edge, just above the macro rows
=================================================  ===========================================

qdr0 and qdr1 are in the western and eastern halves of the lower macro row,
dram and hash in the same halves of the upper row, and each target's pins sit
below its own macros. Pins use met2 on the north and south edges and met3 on
the west edge. Signals route on met1 to met4, and met5 is left to the chip's
power straps, which also carry the block's power pins.

The block is node 1 of the register ring. Its frames, registers and the
15-cycle delay that each byte takes through it are given in the Interface
document, section Register ring.


Budgets and power
-----------------

Each port's input or output delay against its clock is given in the Interface
document, section Ports, and is written in the SDC. The block's static IR drop
is held to 3% per rail with 5 mW per SRAM macro. Since the drops of the block
and of the chip's grid add, the chip must keep its own share within the rest
of its limit.


Hand-off views
--------------

The hand-off to chip integration consists of the following views.

==============  ==========================================================
View            Content
==============  ==========================================================
GDS             merged layout with the macros
LEF             abstract with pins, obstructions and met5 power pins
Liberty         timing model of the block's ports
netlist         routed Verilog netlist
SPEF            extracted parasitics of the routed block
SDC             constraints of the ``func`` and ``shift`` modes
skew report     insertion delay and skew per clock and corner, and on every crossing path
==============  ==========================================================


Estimates
---------

The SRAM macros have typical Liberty models only. Every timing figure that
starts or ends at a macro pin, and the arcs of the block's Liberty model that
pass through a macro, are therefore estimates, derated by 10%. The static IR
drop rests on the assumed 5 mW per macro. Chip-level timing that uses these
figures should keep margin for them.
