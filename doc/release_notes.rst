Release notes
=============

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
