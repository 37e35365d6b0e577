Release notes
=============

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
