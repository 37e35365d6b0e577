Release notes
=============

Release 1.5
-----------

Release 1.5 carries ECO 2 in every layout of release 1.1's function and adds the compact
derivative. ECO 2 mends two faults. A push bus that frees while its partner holds a word no
longer idles for a cycle when a complete burst waits, and the ring handshake's request and
acknowledge data paths are held to the 4.0 ns that the frame delay needs. The base grade,
grade 91 and the low-power layout are laid out again from ECO 2's copy of the sources with
the settings of release 1.4, and the compact derivative lays out the same copy at 12.0 ns in
the slot of the next chip floorplan, a 1.6:1 die of at most 4,071,000 um2 (80% of the base's),
with every interface on the base's edges and in its order. The frozen base and ECO 1's metal
change are those of release 1.4 and are rebuilt from its commit. The clean-checkout release
run has not been made yet, and the README names the commit and runs that its figures come
from.

Changes
~~~~~~~

* ``eco/eco2.patch``, applied to ECO 1's copy, changes the push arbiter and adds the stream
  test's free-bus case. ``eco/eco2.mk`` builds the copy, its synthesis and the base grade's
  layout in ``build/eco2/``, and ``signoff/cbus_eco2.toml`` signs that layout off. Grade 91,
  the low-power layout and the compact derivative take ECO 2's copy.
* ``constraints/cbus_func.sdc`` holds the ring node's request register to the responder's
  request synchronizer, and the responder's acknowledge register to the ring node's
  acknowledge synchronizer, to 4.0 ns of data path. ``make ring_bounds`` reports both
  crossings of a layout with their clock differences, in every layout's own checks.
* The clock tree stage runs the electrical repair again after the setup repair, and the
  low-power layout's post-route repair mends only the nets over its slew guard.
* ``make signoff`` signs off the four layouts of ECO 2's copy, and ``make ci`` runs the flow's
  share on the base grade's layout of that copy.
* ``signoff/cbus_compact.limits.toml`` holds the base's limits with the die goal of the slot,
  and ``signoff/cbus_compact.toml`` includes it with the common settings.
* ``compact/compact.mk`` lays out ECO 2's synthesis with the base's stages in
  ``build/compact/``, and ``flow/settings.tcl`` keys the derivative's settings by the layout
  name ``compact``: the slot, columns of their own for each macro row, push buffers level with
  the pull buffers, pair gaps without rows, scan pins between the rows, the clock line 30 um
  inside the core, the routing adjustments of its channels and bands, repairs without
  clkdlybuf4s50_1, and the post-route repair's slew guard and margin (the specification's Compact outline section).
* The floorplan check reads each layout's settings through Tcl and holds the layout to its own
  figures. ``scripts/channel_budget.py`` counts each channel's tracks and the nets that global
  route sends across it, and ``make compact_channels`` runs it.
* The hand-off check can hold an abstract to a reference's pin edges and order in another
  outline (``--same-pins``), and can time in a timer that keeps a layout database
  (``TIMER=openroad``).
* ``make signoff`` signs the derivative off after the low-power layout, and ``make ci`` places
  it and checks its floorplan.

New targets
~~~~~~~~~~~

============================ ===============================================================
Target                       Action
============================ ===============================================================
``eco2_sources``             ECO 2's copy of the sources
``eco2_layout``              the base grade's layout of that copy, GDS and pictures
``eco2_checks``              the own checks on that layout and netlist, with their bad inputs
``eco2_signoff``             its sign-off and own checks
``eco2_handoff``             its hand-off views and their check
``eco2_bench_before``        the bench on ECO 2's copy with release 1.1's push arbiter, which
                             must fail
``ring_bounds``              the ring handshake's crossings of a layout against their bounds
``compact_place``            the derivative through global placement, and its floorplan check
``compact_channels``         the first global route of the derivative's clock tree database,
                             and its channel budget
``compact_layout``           the derivative's layout, GDS and pictures
``compact_checks``           the own checks on its layout and netlist, with their bad inputs
``compact_signoff``          its sign-off and own checks
``compact_handoff``          its hand-off views and their check
``compact_handoff_bad``      the pin check on two bad copies of its abstract
``compact_repair_planted``   post-route repair on a planted fault in its routed database
``compact_ci``               its placement and floorplan check with the bad input
============================ ===============================================================

Known limits
~~~~~~~~~~~~

Those of release 1.4 stand. In addition:

* ``push_ready`` now also selects the other bus's pick, and the base grade's setup slack fell
  from +1.029 ns to +0.640 ns and grade 91's from +0.360 ns to +0.228 ns (review row R54).
* The latest clock sink of the compact derivative is 0.009 ns inside the 3.5 ns limit, and the
  base grade's 0.058 ns, at the slow corner.
* Global routing of the derivative leaves 977 routing cell edges short of tracks, which
  detailed routing resolves.
* The derivative's hand-off check times in sign-off's timer, since the standalone timer picks
  another reference register for ``clk_half`` (review row R49).
* The derivative has 16 spare groups with 315 gates.

Rebuilding
~~~~~~~~~~

From a clean checkout of the release 1.5 commit::

    make signoff THREADS=8 SIGNOFF_ARGS=--record
    make eco2_handoff eco2_handoff_bad grade91_handoff grade91_handoff_bad THREADS=8
    make lp_handoff lp_handoff_bad compact_handoff compact_handoff_bad THREADS=8
    make eco2_repair_planted grade91_repair_planted lp_repair_planted compact_repair_planted THREADS=8

The frozen base and ECO 1's metal change (``make signoff`` of release 1.4, ``eco/eco1.mk``)
are rebuilt from a checkout of release 1.4.

Sign-off's lock check wants every locked limits file, and since release 1.5 that includes
``signoff/cbus_compact.limits.toml``, which the checkouts of releases 1.0 to 1.4 lack. To
rebuild one of them, copy that file from release 1.5 into the old checkout's ``signoff/``
first. No configuration of those releases includes it, so it changes none of their results.

Release 1.4
-----------

Release 1.4 brings the low-power layout to its goal of 80.0 mW. The function, clock, outline
and pins are those of release 1.3. The core domain's reset flop banks that hold in most
cycles are clocked through gates of their own, the pull bus registers are copied per target,
and the low-power layout pads a gated branch behind its gate where that gate drives one buffer
or one macro pin. The base, ECO 1 and grade 91 are those of release 1.3 and rebuild to the
same layouts, and their rows of ``runs/signoff.csv`` stay as they were. The README names the
release commit and the runs that signed off the four configurations.

Changes
~~~~~~~

* ``lp/lp.patch`` adds 56 bank gates on 482 reset flops of the command queues, the targets'
  read side, the command arbiter and the pull engine, and four copies of the pull bus
  registers (the specification's sections Register bank gates and Pull bus registers).
  ``rtl/``, ``tb/`` and ECO 1's patch are unchanged.
* ``make lp_bank_proof`` compares the low-power sources with ECO 1's RTL register by register,
  each clock gate read as a load enable, and ``make lp_bank_proof_bad`` shows it finding a
  dropped enable term. The equivalence rules take a reference RTL apart from the candidate's
  sources and this reading of the gates (``tools/tools.mk``).
* ``make lp_bank_activity`` counts register loads and bank gate enables in RTL simulation of
  the workload and the random test, and ``make lp_bank_power`` joins them to a sign-off power
  report, each with bad inputs. The simulator's rules gained ``sim-monitor``.
* ``make tree_budget_gates`` also holds each bank gate's branch to the rest of the tree and
  its flops to a 600 um box, with two more bad inputs.
* ``flow/clock_pads.tcl`` pads a gate's branch behind the gate in the low-power layout where
  the gate drives one buffer or one macro clock pin (``clock_pad_behind_gates``). The base and
  grade 91 pad as before and rebuild to the same DEF.
* The comment of ``signoff/cbus_lp.toml`` says that the constraints leave ``clk_core`` on the
  macro port gates.

New targets
~~~~~~~~~~~

============================ ===============================================================
Target                       Action
============================ ===============================================================
``lp_bank_proof``            the bank gates' enables proved against ECO 1's RTL
``lp_bank_proof_bad``        the proof on a copy with one enable term dropped, which must
                             find a difference
``lp_bank_activity``         register loads and bank gate enables in RTL simulation
``lp_bank_activity_bad``     the activity script on a missing register and a wrong gate count
``lp_bank_power``            reset flop power by register from a sign-off power report
``lp_bank_power_bad``        the power table on an activity file missing a pool register
============================ ===============================================================

Known limits
~~~~~~~~~~~~

Those of release 1.3 stand, less the power miss and the hand-off figure. In addition:

* The command bus registers feed all four command queues and were not split. They hold the
  latest clock sink of the low-power layout (3.370 ns), and in the layout before the release
  one of them was in a register pair 0.057 ns inside the 0.6 ns limit.
* In sign-off's default mutant draw on the low-power sources one control mutant survives
  (``g_target[1].u_tgt.u_read.space_ge16`` stuck at 1). The bench is locked, so no test was
  added.
* The proof of the enables takes its reference with the pull bus registers already copied per
  target, so the step to the copies rests on the netlist's equivalence with the patched RTL
  and on the bench (review row R39). Two bad copies tried during the work ended undecided
  rather than with a difference (review row R41).
* 205 reset flops of the core domain (1.05 mW) stay on the free clock, because they load in
  most cycles or are too few for a gate.

Rebuilding
~~~~~~~~~~

From a clean checkout of the release 1.4 commit::

    make signoff THREADS=8 SIGNOFF_ARGS=--record
    make eco1_handoff THREADS=8
    make grade91_handoff grade91_handoff_bad THREADS=8
    make lp_handoff lp_handoff_bad THREADS=8
    make lp_bank_proof lp_bank_proof_bad THREADS=8

Release 1.3 is rebuilt from a clean checkout of ``f12d530``, release 1.2 from one of
``e57ce5e``, release 1.1 from one of ``ceb2aa3`` and release 1.0 from one of ``45a5807``, each
with the commands of its own section below.

Release 1.3
-----------

Release 1.3 adds a low-power layout to release 1.2. It is the function of release 1.1 at
12.0 ns, with a clock gate at each of the sixteen SRAM port clocks so that an idle port sees
no edge, laid out again with the outline, pins, macro placement, power grid, clock lines and
spare plan of the base grade. Its goal is at most 80.0 mW on the workload at the typical
corner, against ECO 1's 97.6 mW. The base, ECO 1 and grade 91 are those of release 1.2, and
their rows of ``runs/signoff.csv`` stay as they were. The README names the release commit
and the runs that signed off the four configurations.

Changes
~~~~~~~

* The low-power layout, described in the specification, section Low-power layout, and built
  as below. ``make signoff`` now signs off the base, ECO 1, grade 91 and the low-power
  layout, and ``make ci`` runs its lock, design and bench checks beside those of the others.
* ``lp/lp.patch`` applies after ECO 1's patch to a copy of the sources. It gives each SRAM
  wrapper a gate of the project's kind on ``clk_core`` for each port, enabled by the port's
  chip select and, on a divided port, by the target's phase term. No testbench file changes.
* The functional constraints leave ``clk_core`` on the SRAM port gates, so the paths of the
  ports on the divided clocks are timed against the core period (review row R32). The base's
  and the grade's constraints are otherwise unchanged.
* The flow's settings are keyed by a layout name (``LAYOUT_NAME``: ``base``, ``grade91`` or
  ``lp``), which the core period chooses when it is unset. The low-power layout sets the
  post-route repair's slew guard of 0.675 ns, as grade 91 does.
* ``scripts/derive_design.py`` writes the design description of a copy of the sources, for
  grade 91 and the low-power layout, in place of a Python line in grade 91's recipe. The
  grade's description is unchanged.
* ``make tree_budget_gates`` lists the branch of each SRAM port gate from the pad step's
  report and fails a branch that arrives after the rest of the tree (review row R33).
* ``make buffer_chains`` reports the trees of repair buffers of a routed layout with their
  drivers, loads, wire, slack and power. ``scripts/power_classes.py`` splits a sign-off power
  report by class of cell.
* ``make lp_macro_edges`` estimates the macros' clock power on the random test for release
  1.1 and the low-power copy.
* Equivalence results go under the synthesis folder of their own build (review row R37).
* The README's RTL freeze table gives the die as 5,088,967 um2, as the targets table does.

Low-power layout
~~~~~~~~~~~~~~~~

``lp/lp.mk`` builds the layout in ``build/lp/`` and ``signoff/cbus_lp.toml`` signs it off
with the locked limits and a goal of at most 80.0 mW. Every step runs in an inner make with
the layout's folders and name, so that the base's stages are never rewritten.

============================ ===============================================================
Target                       Action
============================ ===============================================================
``lp_sources``               copy of ECO 1's patched sources in ``build/lp/src`` with
                             ``lp/lp.patch`` applied, and its design description
``lp_synth``                 synthesis of that copy at 12.0 ns
``lp_place``                 global placement and the floorplan check
``lp_layout``                layout to GDS, and the pictures
``lp_equiv``                 equivalence of the final netlist with the patched RTL
``lp_checks``                the project's own checks on the layout and netlist, each with
                             its bad input, the per-gate tree budget among them
``lp_signoff``               sign-off of ``cbus_lp`` and the project's own checks
``lp_power``                 sign-off's power check alone on the routed layout
``lp_bench``                 lock, design, bench, mutant and coverage checks of sign-off
``lp_bench_bad``             the bench on a copy whose push buffer read gates are a cycle
                             late, which must fail
``lp_ci``                    lock, design and bench checks of sign-off, as ``make ci`` runs them
``lp_macro_edges``           macro clock edges and power of the random test, release 1.1
                             against the low-power copy
``lp_handoff``               hand-off views, as for grade 91
``lp_handoff_bad``           the hand-off check's bad inputs on the layout's views
``lp_repair_planted``        the repair stage mending a planted fault on the layout
``lp_run``                   any target of the flow on the layout, named in ``LP_GOALS``
============================ ===============================================================

Known limits
~~~~~~~~~~~~

Those of release 1.2 stand. In addition:

* The core-domain reset flops (about 2.9 mW on the workload) are clocked on every edge, as in
  release 1.1. Gating their banks was not tried.
* No change to the repair buffering was kept: taking out the tree stage's buffers with over
  2 ns of slack saved 0.02 mW, and its power recovery broke the slack floor (review row R35).
* The Liberty charges an idle macro edge as much as an access, so the saving is an upper bound
  (review row R36).
* The power goal of 80.0 mW is missed by the layout of the release (80.14 mW), and stands in
  ``signoff/pending``. Of three layouts, the first met it at 79.69 mW and was given up because its hand-off
  models differed from the block by up to 61 ps (review row R32), and the third drew 80.42 mW
  (``runs/lp.rst``).
* The hand-off check of the low-power layout misses one model port, ``hash_push_valid`` setup
  at the slow corner, by 0.7 ps over its 10 ps tolerance, on the pessimistic side.

Rebuilding
~~~~~~~~~~

From a clean checkout of the release 1.3 commit::

    make signoff THREADS=8 SIGNOFF_ARGS=--record
    make eco1_handoff THREADS=8
    make grade91_handoff grade91_handoff_bad THREADS=8
    make lp_handoff lp_handoff_bad THREADS=8

The first builds and signs off the base layout, ECO 1 on it, grade 91 and the low-power
layout, each with the project's own checks. The others write and check the hand-off views of
ECO 1, the grade and the low-power layout, and show the checks refusing their bad inputs.

Release 1.2 is rebuilt from a clean checkout of ``e57ce5e``, release 1.1 from one of
``ceb2aa3`` and release 1.0 from one of ``45a5807``, each with the commands of its own
section below.

Release 1.2
-----------

Release 1.2 adds speed grade 91 to release 1.1. The grade is the function of release 1.1,
built from the copy of the sources that ECO 1's patch makes, laid out again with
``clk_core`` at 11.0 ns (90.9 MHz). It keeps the outline, pins, macro placement and power
grid of the base grade, so the chip floorplan takes either grade, and it has a synthesis and
a layout of its own. The README names the release commit and the runs that signed off the
base, ECO 1 and the grade.

Changes
~~~~~~~

* Speed grade 91, described in the specification, section Speed grades, and built as below.
  ``make signoff`` now signs off the base, ECO 1 and the grade, and ``make ci`` runs the
  grade's lock, design and bench checks beside those of the other two.
* The constraints take the core period in ns from ``CORE_PERIOD``, and it is 12.0 when
  unset. The divided clocks, the coprocessor budgets and the one-period bounds on the reset
  pins and the ring crossings follow it. Synthesis, the layout flow, the hand-off views and
  sign-off all pass it.
* The ``[[mode]]`` tables of sign-off moved from ``signoff/cbus_common.toml`` into each
  configuration, because included files cannot override each other. The base and ECO 1 give
  no variables, and the grade sets ``CORE_PERIOD`` to 11.0 on the functional mode.
* ``make path_classes`` reports the worst setup or recovery slack of the engine ports, the
  core reset fan-out, arbitration, push buffer reads, rate crossings and the clock gate
  enables driven from ports on a routed layout, at the period of its grade. It reads the
  layout as it stands and builds nothing. On the grade it runs as ``make grade91_run
  GRADE91_GOALS=path_classes``.
* ``clock_leaf_clusters`` in ``flow/settings.tcl`` sets the leaf clusters of the clock tree
  builder, and is used only at 11.0 ns. There the builder's own clusters put the branch of
  the pull engine's bus gate over the insertion delay limit, and the grade takes clusters of
  up to 32 sinks within 300 um (review row R26). The base grade keeps the builder's own.
* ``repair_max_slew`` in ``flow/settings.tcl`` holds the slews of the grade's post-route
  repair to 0.675 ns, 90% of the constraints' limit, since sign-off's extraction read one
  slew of the grade 9% above the flow's (review row R31). The base keeps the constraints'
  limit.
* The base layout and ECO 1 are those of release 1.1. Only a comment in ECO 1's routing
  script changed. The script's hash changes with it, so make redoes ECO 1's routing and the
  stages after it (review row R30).

Speed grade 91
~~~~~~~~~~~~~~

``grade/grade91.mk`` builds the grade in ``build/grade91/``, and
``signoff/cbus_grade91.toml`` signs it off with the locked limits and a goal of a period of
at most 11.0 ns. Every step of the grade runs in an inner make with the grade's folders and
core period, so that the base's stages are never rewritten (review row R28).

============================ ===============================================================
Target                       Action
============================ ===============================================================
``grade91_sources``          copy of ECO 1's patched sources in ``build/grade91/src``, with a
                             design description at 11.0 ns
``grade91_synth``            synthesis of that copy at 11.0 ns
``grade91_place``            global placement and the floorplan check
``grade91_layout``           layout to GDS, and the pictures
``grade91_checks``           the project's own checks on the grade's layout and netlist, each
                             with its bad input
``grade91_signoff``          sign-off of ``cbus_grade91`` and the project's own checks
``grade91_bench``            lock, design, bench, mutant and coverage checks of sign-off
``grade91_ci``               lock, design and bench checks of sign-off, as ``make ci`` runs them
``grade91_handoff``          hand-off views, below
``grade91_repair_planted``   the repair stage mending a planted fault on the grade's layout
``grade91_run``              any target of the flow on the grade, named in ``GRADE91_GOALS``
============================ ===============================================================

Hand-off files
~~~~~~~~~~~~~~

``make grade91_handoff`` writes the files of release 1.0's list below from the grade's layout
to ``build/grade91/handoff/`` and checks them in the same way. In addition, the grade's
abstract must have the outline of the base's abstract (``build/handoff/cbus.lef``, which make
writes first if it is missing) and every pin with the same name, direction, layers and
shapes, and the functional SDC files must give the grade's core period. ``make handoff`` and
``make eco1_handoff`` still write the views of the base and of ECO 1.

Known limits
~~~~~~~~~~~~

Those of release 1.1 stand. In addition:

* The first placement of the grade missed the placement gate of -0.55 ns by 0.15 ns, on an
  engine pull port path. The repair after the clock tree closed it (review row R25).
* The grade has 19 spare groups where the base has 18, since the grid rule follows the
  placement (review row R29).

Rebuilding
~~~~~~~~~~

From a clean checkout of the release 1.2 commit::

    make signoff THREADS=8 SIGNOFF_ARGS=--record
    make eco1_handoff THREADS=8
    make grade91_handoff grade91_handoff_bad THREADS=8

The first builds and signs off the base layout, ECO 1 on it and grade 91, each with the
project's own checks. The second and third write and check the hand-off views of ECO 1 and
of the grade, and show the grade's check refusing an abstract with one pin moved.

Release 1.1 is rebuilt from a clean checkout of ``ceb2aa3`` and release 1.0 from one of
``45a5807``, each with the commands of its own section below.

Release 1.1
-----------

Release 1.1 is release 1.0 with spare cells in the base layout and one functional change,
ECO 1, made in metal on that layout. The README names the release commit and the runs that
signed off the base and the change.

Changes
~~~~~~~

* CTRL bit 0 is 0 after a core reset, so the event counters stand still until a ring write
  sets it. In release 1.0 it was 1.
* REV, a read-only register at ring address 0x05, returns the metal revision 0x01 in bits
  7:0. In release 1.0 an access to 0x05 was answered with no register.
* The base layout carries 351 spare gates in 18 groups with a tie cell each (the
  specification's Spare cells section). The RTL, constraints and outline are those of
  release 1.0.
* The post-route timing repair stage is now called ``repair`` (``make repair``), so that ECO
  names only the functional change.

ECO 1
~~~~~

The change is kept as the requirements ask. The frozen RTL, testbench and base flow stay as
they are, and ``eco/eco1.patch`` holds the RTL and testbench change, which ``make
eco1_sources`` applies to a copy in ``build/eco1/src``. ``make eco1_synth`` synthesizes the
copy as the reference of sign-off's equivalence check. ``make eco1`` takes the base's final
database, rewires 19 spare gates and one tie output, routes the 44 changed nets on met1 to
met3 with every other net held, and checks that every other net, clock nets included, keeps
the base's wiring. ``signoff/cbus_eco1.toml`` signs the change off with the same limits, a
frozen table whose start is the base's final layout, and goals of no cell added, removed,
moved or resized.

Hand-off files
~~~~~~~~~~~~~~

``make eco1_handoff`` writes the files of release 1.0's list below from the ECO's database to
``build/eco1/handoff/`` and checks them in the same way. These are the hand-off views of
release 1.1. ``make handoff`` still writes those of the base layout.

Known limits
~~~~~~~~~~~~

Those of release 1.0 stand, except that the limit on the register next to every pin now
reads as in the Interface, section Ports. In addition:

* Every net of the change is routed again whole, so the old wires of the 24 existing nets
  leave met1 to met4. Only via4 and met5 are held by the frozen table.
* No spare is a flop, so a later metal-only change cannot add state.

Rebuilding
~~~~~~~~~~

From a clean checkout of the release 1.1 commit::

    make signoff THREADS=8 SIGNOFF_ARGS=--record
    make eco1_handoff THREADS=8

The first builds the base layout, signs it off with the project's own checks, then builds
ECO 1 on it and signs that off with its own checks. The second writes and checks the ECO's
hand-off views.

Release 1.0 is still rebuilt from a clean checkout of its own commit ``45a5807``, with the
commands of its section below. Its layout has no spare cells, so it is not the start of
ECO 1.

Release 1.0
-----------

Release 1.0 of ``cbus`` is the block as it signed off at its frozen outline: the RTL frozen
at CQ_DEPTH 12, the constraints of the ``func`` and ``shift`` modes, the layout flow to GDS
and the hand-off views that ``make handoff`` writes from its final layout. The README names
the release commit and the run that signed it off.

Contents
~~~~~~~~

* RTL of every unit in ``rtl/``, the self-checking testbench in ``tb/`` and the Python
  reference model and Murphi protocol models in ``model/``.
* The specification, the interface, the review table (R1 to R19) and the integration notes in
  ``doc/``.
* Constraints by mode in ``constraints/``, with no environment condition. ``func`` holds
  ``test_mode`` and ``scan_en`` at 0. ``shift`` leaves ``scan_en`` free, so that shift and
  capture cycles are both timed on ``scan_clk``.
* Synthesis, floorplan, scan swap and stitching, taps, power grid, placement, clock lines and
  leaf trees, global and detailed routing, post-route repair and GDS in ``flow/`` and
  ``tools/``, driven by make. Every stage from the clock tree on repairs and checks both modes
  at both corners.
* Sign-off configuration and the locked limits in ``signoff/``, with an empty pending list.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` writes these to ``build/handoff/`` from the final layout and checks them
against each other and against the flow's own timing. The integration notes, section
Hand-off views, say how each is made.

================================ ===========================================================
File                             Content
================================ ===========================================================
``cbus.gds``                     layout, with the kit's SRAM and cell layouts merged
``cbus.lef``                     abstract, met5 left to the supply pins
``cbus_slow.lib``, ``_fast.lib`` timing model of each corner, clock pins ``clk_core`` and
                                 ``clk_ring``
``cbus.v``                       netlist of the final layout
``cbus_slow.spef``, ``_fast``    parasitics of each corner
``cbus_func_slow.sdc`` and the   constraints of each mode at each corner, standing alone
other three mode and corner
files
``cbus_clocks_*.txt``            insertion delay and register-pair skew, both modes, both
                                 corners
``cbus_scan_chains.txt``         the 16 chains, member by member in shift order
================================ ===========================================================

Known limits
~~~~~~~~~~~~

* The SRAMs have typical-only views. Every path through a macro, the power, the IR drop and
  the workload figures rest on them and are estimates.
* DRC and LVS take the SRAMs as black boxes, the kit's own layouts.
* The IR drop is fed over every met5 pin shape, since no bump positions are given.
* The insertion delay is met by 0.110 ns at the slow corner.
* The register next to every pin is relaxed for ``cmd_valid`` and ``pull_data_valid``, as the
  Interface states.
* The multicycles that the integration notes give for the coprocessor ports were run only in
  their single-clock form.
* No check of sign-off is listed as missed.

Rebuilding
~~~~~~~~~~

From a clean checkout of the release commit, with the tools that ``tools/README.rst`` names
and the machine's ``signoff`` command::

    make signoff THREADS=8 SIGNOFF_ARGS=--record
    make handoff THREADS=8

The first builds the layout from the RTL (about 20 minutes on 8 threads) and runs the whole
sign-off and the project's own checks (about 40 minutes more). The second writes and checks
the hand-off views. The thread count must stay the same between the two, because each stage
is redone when its command changes.
