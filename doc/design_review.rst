Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Every finding came with a
failing case worked through the plan, and the plan was fixed before the RTL
was written. A second review of the plan gave cases that are R11 to R13 and R17
to R19, and the review of the clock distribution as built added R14 to R16.
R20 to R24 are the hazards that the checks of ECO 1 found while it was made.
R25 to R31 were found while speed grade 91 was built, and their figures come
from layouts of the grade made from the work tree before its release. R32 to
R38 were found while the low-power layout was built (``runs/lp.rst``), R39
to R44 while its register banks were gated (``runs/lp_banks.rst``), R45 to R51
while the compact derivative was laid out (run record of the compact derivative), and R52 to
R54 in release 1.1's push arbiter and ring constraints and while ECO 2 was laid out (run
record of ECO 2).
The last column names the testbench run, by the name that sign-off gives it
from its arguments (``test=NAME``), or the flow result that covers each
finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - With ``push_ready`` captured in a register at its pin, a push output
       register learns only in cycle k + 1 whether its word went in cycle k,
       so it can offer a word every other cycle. Each bus then moves 0.5
       words per cycle, 1.0 in all against the required 1.75, dispatch
       stalls behind full push buffers, and both workload figures fail.
       ``pull_req_ready`` has the same limit.
     - ``push_ready`` and ``pull_req_ready`` act directly on the hold enable of
       their output registers, within a 6.24 ns budget, with a two-entry
       skid buffer behind each. Their pins sit beside the push bus pins.
     - ``test=workload`` (``bench_push_per_cycle``), ``test=stream`` (words back
       to back with ready held high), port budgets at sign-off
   * - R2
     - high
     - No divided clock or phase reaches the boundary. A coprocessor that
       divides ``clk_core`` itself can start one core cycle off the block's
       phase after a core reset, and its ports then get
       12 - 9.6 - 0.36 = 2.0 ns instead of 14.0 ns. Hash has three wrong
       phases.
     - Registered outputs ``phase_half`` and ``phase_qtr`` mark each core cycle
       that ends on a divided rising edge. The chip aligns the coprocessors'
       clocks to them, and the coprocessor budgets count from the mean
       arrival of the divided clocks at the port registers.
     - every run, since the testbench clocks its coprocessor models from
       the phase outputs, ``test=latency`` over both phases, and port
       budgets at sign-off
   * - R3
     - high
     - With one reset synchronizer per domain, ``clk_qtr`` restarts some
       cycles after the release and the quarter domain is freed later still.
       A hash read posted in the first cycle after reset is dispatched into
       a command register still held in reset, never reaches
       ``hash_cmd_valid`` and leaves its index FIFO entry behind, so every
       later push goes to the wrong transfer register.
     - One synchronizer on ``clk_core`` releases the core, half and quarter
       flops on one edge, timed as a recovery path. ``cmd_ready`` rises only
       after the first rising edge of ``clk_qtr``.
     - ``test=reset_core``, a hash read and a qdr read in the first cycle
       after each reset
   * - R4
     - high
     - Divider gates in the middle of the north band put the divided sinks
       out of reach of 3.5 ns. The qdr1 push input bank at the southeast is
       reached through 2.8 mm of trunk, the divider gate, 2.5 mm back down
       and its own bank gate, 3.7 to 4.9 ns at the slow corner with derate.
     - Divider gates at the root beside the clock pin, divided trees along
       the south band and the row channel, at most one gate per sink, and
       load enables in the divided domains. The budget per sink is 0.4 ns
       per mm of trunk, 0.55 ns for the gate and 0.7 ns of leaves, 3.3 ns
       with derate.
     - tree budget estimated at placement, insertion delay and skew measured
       after the tree at every corner (skew report)
   * - R5
     - medium
     - Each reset clears handshake data that the other domain still
       samples. A ring reset in the cycle before the core's write edge
       clears the held address and data while the request synchronizer
       still shows 1, so a register takes data that was never sent. A core
       reset between the acknowledge and the ring node's copy clears the
       read data, and a separate status synchronizer reports the reset too
       late, so the frame leaves with good status and zero data.
     - Address, data and write bit are held in registers without reset. The
       responder runs on ``clk_core``, is reset by ``rst_ring_n`` alone, and
       answers during a core reset with the acknowledge and an error bit,
       which replaces the status synchronizer.
     - ``test=reset_ring`` and ``test=reset_core``, each reset in every core
       cycle of a ring read and a ring write
   * - R6
     - medium
     - The pull list is outside every credit loop. A write returns its queue
       credit at dispatch, before its data moves, so with one engine holding
       ``pull_req_ready`` low the list must hold every write in flight,
       4 x ``CQ_DEPTH`` plus the coprocessors' credits. A smaller list drops a
       pull, and the coprocessor takes the next write's data for the lost
       one.
     - A 16-entry pull list with its own credit in the arbiter. A write grant
       takes one credit, two for a double grant, and the credit returns when
       the request is issued.
     - ``test=collide``, one engine holding ``pull_req_ready`` low under mixed
       writes
   * - R7
     - medium
     - The outline was sized before the queue depth and without taps. At
       ``CQ_DEPTH`` 24 the queues add about 0.089 mm2 and the taps (about
       41,600 at 14 um) 0.052 mm2, giving 49% in an outline sized for 46% at
       depth 16.
     - ``CQ_DEPTH`` is fixed first and the outline derived from that netlist.
       Utilization counts cells with taps, and macros, as sign-off counts
       it, and the instance count excludes taps, fill and decap.
     - utilization measured at global placement
   * - R8
     - low
     - ``T_push_err`` has no storage. The push buffer holds 32 data bits and
       the index FIFO entry no error, so an error on a word that waited in
       the macro is lost.
     - An error flag per burst beside the index FIFO entry, reported with
       the burst's last word.
     - ``test=random,seed=1``, ``test=random,seed=2`` and ``test=ring``, with
       errors injected on random words
   * - R9
     - low
     - The push reservation is one word short. ``len`` is the burst length
       minus one, so a single-word read reserved nothing.
     - Reserve ``len`` + 1 words. Each word is released once, so the free
       count never exceeds 256.
     - ``test=workload``, whose single-word reads would drive the free count
       past 256 and stall dispatch
   * - R10
     - low
     - Port pins are not all on one face. Parts of ``addr1`` and ``csb1`` lie
       on the east and south faces of the 32x256 macro, and likewise on the
       32x512, so a 20 um gap between a target's macros held pins of both
       clocks and their slew-limit drivers.
     - The gap is 40 um, and the floorplan names the side-face pins and keeps
       driver room beside them.
     - macro placement check at floorplan, routing DRC at sign-off
   * - R11
     - high
     - Round-robin alone locks an engine out once credits run short. With
       the hash queue full, a credit frees once every four cycles, while
       grants to other targets move the pointer in between. With periodic
       traffic the pointer stands at the same place at each freed credit,
       so the engine just after it takes every hash credit and another
       engine posting to hash is never granted.
     - A fairness mask per target. An engine granted for a target is not
       eligible for it again while another engine with a clear bit waits
       for it, and the mask clears when no waiting engine has a clear bit.
     - ``test=fairness``
   * - R12
     - high
     - Pull data had no ready. With bursts outstanding to several engines,
       two engines can send pull data in the same cycle, and the single pull
       bus has no buffer per engine, so one word is lost or a word of a
       younger burst is written into the older burst's pull buffer.
     - ``pull_data_ready`` per engine, from a register, high only for the
       engine of the oldest issued burst that is not complete.
     - ``test=stream`` (overlapping pull bursts of two engines, one slow),
       ``test=collide``
   * - R13
     - medium
     - The responder was cleared asynchronously by the ring reset. Asserted
       in the cycle of a register write, the reset drops the write enable
       part way through the cycle, inside the setup window of the
       configuration bank's clock gates, so part of the register can take
       the write and part not.
     - The responder is cleared synchronously from ``rst_ring_n`` through
       cbus_sync on ``clk_core``, so its enables change on clock edges only.
       A read is reported as good only when a synchronized ``rst_core_n``
       shows that no core reset overlapped it.
     - ``test=reset_ring``, ``test=reset_both``
   * - R14
     - high
     - The ring clock mux's ``clk_core`` input sat on an ordinary tap and was
       padded to the latest tap. In shift mode the ring tree follows the mux,
       so ``scan_clk`` reached a ring flop 4.452 ns after the pin, and 17
       hold paths into the ring domain failed at the slow corner (worst
       -0.885 ns, ``ring_in_valid`` to ``in_valid``), 79 at the fast one.
     - The mux has a tap of its own that is never padded, which puts the
       ring flops near 3 ns in shift mode, ahead of the core flops.
     - sign-off ``slack``, shift mode
   * - R15
     - medium
     - One gated tap drove three skid-buffer gates with two-level leaf trees
       and the pull engine's bus gate with a five-level one. Padding at the
       tap could not separate them, and 96 register pairs from the skid
       entries to the push outputs had 0.636 to 0.638 ns of skew at the
       slow corner.
     - The gates of a gated tap are padded one by one at their clock inputs.
     - ``make check_clocks``
   * - R16
     - low
     - The clock report took only each endpoint's worst setup path, so it
       missed the pairs of R15 and put the worst crossing skew at 0.319 ns
       where the register pairs reach 0.501 ns (``clk_core`` to ``clk_qtr``).
     - The report pairs every register with each register in the fan-in of
       its data inputs.
     - ``make check_clocks``
   * - R17
     - high
     - Engine 2 has taken a 16-word pull request and not yet sent its data
       when ``rst_core_n`` is pulsed. The block forgets the request, but the
       engine does not. After the reset the engine posts a new write, the
       block issues its pull request, and the engine first sends the 16 old
       words, which carry no tag, so the block writes them to the new
       address. An engine that waits for a read that the reset discarded
       waits forever. No length of the block's reset clears state held in an
       engine.
     - The chip resets the command, pull and push transaction state of every
       engine with ``rst_core_n``, as the Interface, section Resets, states.
       The minimum reset length already covers an engine on ``clk_core``.
       The block is unchanged.
     - ``test=reset_core``, where engine 2 holds a 16-word pull request and
       a read across a core reset, and the testbench's engine model drops
       them and checks that it holds neither afterwards
   * - R18
     - medium
     - Write data must come no earlier than the target cycle after its
       command. The hash queue holds eight reads when a one-word write is
       granted. Its command needs at least eight ``clk_qtr`` periods to reach
       the head, while its pull completes after about 10 core cycles, so the
       word waits in the pull buffer long before its command leaves.
     - None needed. A write's length enters the write-length FIFO at the
       edge that presents its command, and the pull buffer is read only for
       lengths in that FIFO, so the first word follows ``T_cmd_valid`` by two
       target cycles at the earliest.
     - ``test=collide`` (eight hash reads queued ahead of a one-word write),
       and in every run an assertion in the coprocessor model that a write's
       first word comes after its command
   * - R19
     - high
     - In a capture cycle (``test_mode`` 1, ``scan_en`` 0) the ring and core
       flops share ``scan_clk``, and every functional path between them is a
       path of one clock. The functional constraints treat those crossings
       as asynchronous and the shift constraints held ``scan_en`` at 1, so
       the layout flow repaired no hold on them. On the layout of
       ``60da900`` the sign-off timer still checked the D pins of the scan
       flops whatever ``scan_en`` held, and found no violation (worst
       +0.068 ns, ``u_ring_node.req_wdata[23]`` to ``u_csr.scratch[23]``,
       fast corner), so the margin there was not designed. With ``scan_en``
       free the flow's own timing showed 8 hold misses at the fast corner
       (worst -0.034 ns, ring output ports), and its clock report put the
       capture pairs between the ring and core flops 0.786 ns apart on the
       first layout built that way.
     - The shift constraints leave ``scan_en`` free, and the flow repairs and
       checks both modes at both corners after the tree, after global
       routing and after detailed routing. The ring mux's tap is padded by
       the ring flops' arrival in shift mode, and the clock report holds the
       capture pairs to 0.6 ns.
     - sign-off ``slack`` in shift mode, ``make check_clocks`` (shift mode)
   * - R20
     - medium
     - ECO 1, first draw. The gate that clears CTRL bit 0 at reset took the
       old input of ``u_csr.count_enable``, which an o21ai_0 drives. The
       nearest free and2 stands 87 um away, and the o21ai_0 then drove
       that wire with a slew of 1.15 ns against the limit of 0.75 ns (the
       ECO's final stage, ``reports/cbus_eco1.modes.txt``).
     - The o21ai_0 keeps its output wire. Its A1 and B1 inputs are forced
       high during reset by two spare or2 gates, which drive the longer
       wires, and a spare inverter makes the active-high reset from a local
       copy of ``rst_n``.
     - the ECO's final stage (both modes, both corners), sign-off
       ``electrical`` and ``equiv`` of ``cbus_eco1``
   * - R21
     - medium
     - ECO 1, second draw. The active-high reset was first taken from the
       test-mode mux after the core reset synchronizer, a mux2i_1 at the
       west edge. Its wire to the CSR spares gave a slew of 8.5 ns and a
       setup slack of -5.5 ns at the slow corner.
     - The reset is taken from the buffered copy of ``rst_n`` nearest the
       CSR, and a spare inverter beside the CSR makes the active-high form.
     - the ECO's final stage, sign-off ``slack`` of ``cbus_eco1``
   * - R22
     - medium
     - ECO 1, first draw. The REV bit gates were taken nearest their
       read-data registers. For bits 6 and 7 that put the old read-mux
       outputs, from small gates, on wires of 156 um, with slews of 0.97
       and 0.83 ns.
     - Each gate that takes over a register's input is the free spare
       nearest the old input's driver, and the spare's drive of 2 takes the
       wire to the register.
     - the ECO's final stage, sign-off ``electrical`` of ``cbus_eco1``
   * - R23
     - low
     - A metal-only change that reroutes a net reroutes all of it. Of the
       44 nets of ECO 1, 24 existed in the base. The old wires of 12 of them
       used met3 and of 7 also met4,
       so their removal changes those layers even though the new wires stay
       on met1 to met3.
     - None in this release. The router cannot route part of a net, so
       only via4 and met5 are held by the sign-off's frozen table, and an
       own check holds every other net to the base's wiring, clock nets
       included.
     - ``make eco1_wiring`` and ``eco1_wiring_bad``, sign-off ``frozen`` of
       ``cbus_eco1``
   * - R24
     - high
     - The ECO's synthesis ran make again on the patched copy. Reading the
       layout rules there rewrote the command files of the base stages
       with the patched netlist, and the next base make restarted the base
       layout from the floorplan with it.
     - The inner make gets a layout folder of its own. The base layout was
       rebuilt from the floorplan and its DEF was identical to the signed-off
       one.
     - ``make final`` after ``make eco1_synth`` reports every stage unchanged
   * - R25
     - medium
     - The first placement of grade 91 at 11.0 ns had a worst setup slack of
       -0.699 ns after detailed placement, against the grade's gate of
       -0.55 ns, on the engine pull port path from ``pull_data_valid[7]`` to
       ``u_pull.pull_data_ready[4]``. The accept term ORs the eight
       ``pull_data_valid`` pins, which are spread along the north edge (this
       pin at x 2,714 um, an and3 of the path at x 1,725 um), through
       minimum-size gates that are sized only after the clock tree.
     - None in synthesis. The flow went on, and the repair after the tree
       closed the path. Its slack in the first layout was +0.168 ns after
       the tree, +0.303 ns at global routing and +0.265 ns after detailed
       routing.
     - stage reports ``6_place_detail``, ``8_cts`` and ``9_route_global`` of
       the grade (``build/grade91``), sign-off ``slack`` of ``cbus_grade91``,
       ``make path_classes``
   * - R26
     - high
     - In the first layout of grade 91 the latest clock sink,
       ``u_pull.pbuf_wr_addr[2]``, was 3.554 ns after the ``clk_core`` pin at
       the slow corner in both modes, 0.054 ns over the 3.5 ns limit. The
       pull engine's bus gate clocks 47 registers up to 1,040 um apart,
       between the south macro row and the north band, and the tree
       builder's own leaf clusters of two to seven sinks stacked five levels
       below the gate. Every other tap is padded up to that branch.
     - Leaf clusters of up to 32 sinks within 300 um in the 11.0 ns grade
       (``clock_leaf_clusters`` in ``flow/settings.tcl``, passed on by
       ``flow/cts.tcl``). The branch came to 3.442 ns by the placement
       estimate in a trial of the clock tree stage.
     - ``make check_clocks`` on the grade and its bad inputs, in
       ``grade91_checks`` and ``make signoff``
   * - R27
     - medium
     - Included sign-off files cannot override each other, so a mode table
       with the grade's period could not stay in ``signoff/cbus_common.toml``.
     - The mode tables moved into each configuration. The base and ECO 1
       give no variables, and the grade gives ``CORE_PERIOD`` = 11.0 on the
       functional mode.
     - ``signoff validate`` of all three configurations, the record check of
       the base's sign-off
   * - R28
     - high
     - A make call on the grade's layout folder without the grade's
       variables rewrote that folder's stage command files with the base
       netlist and period, since make writes them when it reads the flow's
       rules. The next make of the grade would then have laid out the base
       netlist there.
     - Every step of the grade runs through the grade's own inner make
       (``grade91_run`` and the other ``grade91_*`` targets), and the path
       classes target has no rule that builds a layout.
     - ``make grade91_layout`` reports every stage kept after such a call
   * - R29
     - low
     - The spare grid rule follows the placement, and grade 91 got six grid
       groups where the base has five, which makes 19 groups and 369 gates
       against 18 and 351.
     - None. The rules, and the kinds and counts of cells in each group,
       are those of the specification, section Spare cells.
     - ``reports/6_place_detail.spares.txt`` of the grade
   * - R30
     - low
     - The changed comment in ECO 1's routing script changes the hash of
       ``eco/eco1_route.tcl``, so make redoes ECO 1's routing and the stages
       after it.
     - None. The script's commands are unchanged, and the ECO's wiring check
       compares the result with the base again.
     - ``make eco1_wiring`` in ``make signoff``
   * - R31
     - high
     - Sign-off failed the grade's second layout on one slew. The address
       pin ``addr0[5]`` of target 0's push buffer read 0.776 ns against the
       0.75 ns limit, where the flow's own extraction read 0.71 ns. An inv_8
       drives 0.18 pF of wire to it, and the flow's stages repair only what
       they see over the limit.
     - The grade's repair stage holds slews to 0.675 ns, 90% of the limit
       (``repair_max_slew`` in ``flow/settings.tcl``). It mended that pin and
       143 other nets in one round, with setup at +0.174 ns and hold at
       +0.093 ns in the flow.
     - sign-off ``electrical`` of ``cbus_grade91``, ``make
       grade91_repair_planted``
   * - R32
     - high
     - The first low-power layout declared the outputs of the eight divided
       ports' gates as further source pins of ``clk_half`` and ``clk_qtr``.
       It signed off, but its hand-off check failed: the timing models
       differed from the block by up to 61 ps on ``qdr0_cmd_valid``,
       ``hash_cmd_valid`` and ``hash_push_valid``, and the hand-off SDC from
       the flow's by 16 ps on the hash ports at the fast corner, against
       tolerances of 10 and 3 ps.
     - The constraints leave ``clk_core`` on all sixteen gates, so the
       paths of the divided ports are timed against the core period, which
       is safe, and the divided clocks keep one source pin each. The layout
       was made again with them.
     - ``make lp_handoff`` and sign-off ``clocks`` and ``slack`` of
       ``cbus_lp``. In the release run of 1.3 the check still failed on one
       figure (``hash_push_valid`` setup at the slow corner, the model
       10.7 ps more pessimistic than the block against 10 ps). With the
       layout of release 1.4 every model figure is within 7.5 ps (release
       run of 1.4, R42).
   * - R33
     - medium
     - A gate adds its delay to a macro's clock branch. Were a macro branch
       to arrive after the rest of the tree, the pad step would pad every
       other tap up to it, and the latest sink would pass the 3.5 ns limit.
     - The gates hang on the gated taps and are padded at their inputs like
       the bank gates. Unpadded, the macro pins arrive 0.88 ns or more before
       the rest of the tree in the layout of the release (0.67 ns in the
       first layout).
     - ``make tree_budget_gates``, ``make tree_budget_gates_bad``, ``make
       check_clocks``
   * - R34
     - medium
     - An enable that changes within the core cycle before a port's edge, or
       comes a cycle late, gives the macro an edge that release 1.1 did not,
       or none where it did, and a read returns stale data.
     - Each enable is the port's own chip select term, and the gate's latch
       holds it through the high phase, so the gate passes exactly the edges
       at which the chip select is active. The bench checks the copy against
       the reference model, and equivalence the netlist against the copy.
     - all twelve runs, ``make lp_bench_bad`` (``tests/cases/lp_gate_late.patch``),
       ``make lp_equiv``
   * - R35
     - medium
     - The repair buffers draw about 10 mW on the workload, but only about
       2 mW is their own. Taking out the 3,642 buffers of the tree stage's
       setup repair with over 2 ns of slack saved 0.84 mW of them, and
       repair put 0.76 mW back as slew buffers on the same long nets. The
       tree stage's power recovery down to 0.3 ns then left +0.079 ns
       routed.
     - Neither change was kept. The layout keeps the base's repair and the
       slew guard of 0.675 ns.
     - ``make buffer_chains``, sign-off ``power`` of the trial layouts
       (``runs/lp.rst``)
   * - R36
     - low
     - The Liberty of both macros gives every clock edge the same energy
       whether the chip select is active or not, and charges the rise and
       the fall, 27.62 pJ an edge on the 32x512 and 19.18 pJ on the 32x256.
       A real idle edge may cost less, so the saving of the gates is an upper
       bound.
     - None. Sign-off's power check and the mixed-traffic estimate read the
       same Liberty.
     - ``make lp_macro_edges``, sign-off ``power``
   * - R37
     - low
     - The equivalence results of every build went to one folder per netlist
       name, so the low-power layout's final netlist overwrote the base's
       result of the same name.
     - Each build's results go under its own synthesis folder.
     - ``make lp_equiv``, ``make equiv``
   * - R38
     - low
     - The bad copy of the bench delays the read gates of all four push
       buffers, since the four targets share the wrapper, so it does not
       show that one late port alone is caught.
     - None. Every run reads through all four targets.
     - ``make lp_bench_bad``
   * - R39
     - medium
     - The register-by-register proof of the bank gates against release
       1.1 found no partner for the per-target copies of the pull bus
       registers and ended undecided. A proof with free registers and the
       copies compared through the pull buffers' pins ran for over 30
       minutes without an answer.
     - The proof's reference is ECO 1's RTL with the bus registers copied
       per target (``lp/proof/pull_bus.patch``). The step from one set of
       bus registers to the copies rests on the equivalence of the netlist
       with the patched RTL and on the bench, not on this proof.
     - ``make lp_bank_proof``, ``make lp_equiv``, sign-off ``bench``
   * - R40
     - medium
     - With the buffer write enables of the four targets behind one gate,
       their four flops sat at four pull buffers up to 1.5 mm apart, and
       that gate's branch arrived at 3.369 ns, after the 3.141 ns of the
       rest of the tree, so every other branch would be padded to it.
     - Each target's write enable joins that target's written-count bank.
     - ``make tree_budget_gates`` (latest branch and 600 um box per bank
       gate)
   * - R41
     - low
     - Two bad copies of the proof, one dropping the returned word from a
       target's space enable and one dropping ``pull_issue`` from the pull
       credit enable, ended undecided (exit 2) instead of with a
       difference. The proof fails on them, as it fails on any undecided
       result, but it gives no trace.
     - The bad input kept in the project drops bus 1 from a queue's write
       pointer enable, which the proof shows as a difference.
     - ``make lp_bank_proof_bad``
   * - R42
     - low
     - In the layout of release 1.3, ``hash_push_valid`` reached its
       capture register through a buf_2 repair buffer of 0.70 ns and two
       buf_2 hold buffers. The hold buffers are there because the capture
       register's clock arrives about 2.8 ns after the pin at the slow
       corner, later than the port's minimum input delay allows. The model
       reduces such a chain of weak stages to one table, which was 10.7 ps
       more pessimistic than the block. The cause inside the model writer
       was not isolated further.
     - None in the views. In the layout of release 1.4 the port drives a
       clkbuf_1 and two inverters with no hold buffer, and the model agrees
       within 0.3 ps on that port and 7.5 ps on every port (release run of
       1.4).
     - ``make lp_handoff``
   * - R43
     - medium
     - With the pads of every gated branch behind the gate, a clkbuf_2 pad
       drove the nine registers of one outstanding-list entry of the pull
       engine directly, and their clock slew was 161 ps at the typical
       corner against sign-off's 150 ps.
     - A gate's pads go behind it only where the gate drives one buffer of
       its tree or one macro clock pin, and in front of it otherwise.
     - sign-off ``clocks`` of ``cbus_lp``
   * - R44
     - low
     - A pad behind a gate makes the gate's own clock arrive earlier by the
       pad's delay, which shortens the time for the enable into the gate's
       latch.
     - None needed. The enables are timed into the latches in every mode
       and corner.
     - sign-off ``slack`` of ``cbus_lp``
   * - R45
     - high
     - In the compact slot the channels beside the macro rows offer 655
       tracks across each row against the base's 1,612, and the first global
       route of the plan's arrangement left 1,096 routing cell edges short of
       tracks, 955 tracks of vertical overflow in the channels beside row B.
     - Ten layouts, each from the overflow or fault of the one before:
       columns of their own for each row, push buffers level with the pull
       buffers, pair gaps of 27.6 to 34.5 um without rows, every channel
       track given to global routing. The tenth leaves 435 edges short after
       global routing and routes with no violation.
     - ``make compact_channels``, sign-off ``routing`` and ``drc`` of
       ``cbus_compact``
   * - R46
     - high
     - Where global route fills a pair gap past its tracks, the detailed
       router takes 2-pin nets across the gap on detours of four times their
       span (1,582 to 1,778 um for 440 to 470 um), and their slews break the
       repair guard. Post-route repair cannot shorten a routed net, and each
       buffer that it adds is routed round again.
     - Wider pair gaps in both rows. The derivative's repair mends only the
       nets over its guard, since with the route stages' 20% margin it took
       177 nets and routed 375 again.
     - flow ``11_repair`` of the compact layouts, sign-off ``electrical`` of
       ``cbus_compact``
   * - R47
     - medium
     - A region's routing adjustment multiplies the layer's. With met2 at 10%
       and a 28% region over the die, global routing derated met2 by 41.8%,
       against 14.2% with the layer alone, so a band meant to restore the
       base's derate took more.
     - The derivative's channels keep every track, and its bands take the
       base's 35% and 10% off met2 and met4 by themselves.
     - a global route of the base's clock tree database with each setting,
       run once by hand; its figures are in the run record
   * - R48
     - medium
     - In the compact layout and2_0 abutted clkbuf_1 hold buffers and broke
       npc.2 three times, a pair that the base's padding (conb_1 from
       placement on, o21ai_0 after the clock tree) does not cover.
     - and2_0 is padded in the derivative's legalizations after the clock
       tree.
     - sign-off ``drc`` of ``cbus_compact``
   * - R49
     - medium
     - The hand-off SDC refers each clock's port delays to the register
       nearest the clock's mean arrival. In the compact layout two
       ``clk_half`` registers lie about 10 ps either side of that mean at the
       slow corner, the standalone timer's mean is 0.2 ps off sign-off's, and
       it picks the other register, so every ``clk_half`` port slack differs
       by up to 25 ps between the flow's constraints and the hand-off file.
     - The derivative's hand-off check times in sign-off's timer, where the
       two agree exactly. An integrator whose timer splits the tie the other
       way sees the same 25 ps between the two files.
     - ``make compact_handoff``
   * - R50
     - low
     - The spare grid rule gives the compact outline three grid groups where
       the base has five, so the derivative has 16 spare groups with 315
       gates against 351.
     - None. The register and anchored groups are those of the base, and the
       grid groups lie along the channel between the rows as in the base.
     - placement report of the spares of the compact layout
   * - R51
     - medium
     - The reset synchronizer sits at the clock root in the southwest corner,
       and in the compact outline its recovery paths to the pull engine are
       the worst setup paths of the first layouts (+0.132 ns in the flow at
       the slow corner in the fifth arrangement).
     - None in the design. In the layout the reset paths keep +4.118 ns in
       sign-off, whose worst setup path runs within the pull engine
       (+1.013 ns).
     - sign-off ``slack`` of ``cbus_compact``
   * - R52
     - medium
     - Both buses show their last words, bus 0's engine is not ready and bus 1's
       is, and a dram burst has been complete for 11 cycles. Bus 0 chooses first,
       claims the dram target while its own word does not move, and bus 1 idles
       in the next cycle. About once per 1,000 reads with stalling engines, a
       push bus cycle is lost. Data is never lost or reordered.
     - ECO 2: the bus that chooses first keeps its pick only if its output
       register loads in that cycle.
     - ``test=stream`` (free-bus case, 16 cases), which fails on release 1.1's
       arbiter (``make eco2_bench_before``)
   * - R53
     - high
     - The ring crossings were bounded to one core period, so with clock tree
       differences dq + da could reach about 31 ns against the 16 ns of the frame
       delay. A read 7 ring cycles behind a write then returns the data of the
       entry before the capture with good status.
     - ECO 2: the request and acknowledge data paths are held to 4.0 ns in the
       functional constraints, and every layout's crossings are reported with
       their clock differences.
     - sign-off ``slack`` of every configuration, ``make ring_bounds``
   * - R54
     - medium
     - With R52's mend in the form ``first_free = ~busy[first_bus] &
       load[first_bus]``, ``push_ready`` passes the pick's priority search before
       the index FIFOs, and grade 91's clock tree stage ended at -0.535 ns on
       ``push_ready[5]`` to ``idx_valid``.
     - Every result of the picks is formed for both choices of the second bus
       from registers, and ``first_free`` selects between them last.
     - sign-off ``slack`` of every configuration

Three points were left to the design, with no fault found in the plan. A
core-side counter that samples a half-rate credit must count it once, not once
per core cycle. A clock-gated command output register must not repeat a
command when nothing is dispatched. A read that follows a ring write back to
back needs a longer frame delay than a lone read. The Specification covers all
three, in its sections Dispatch and Crossings.

Checked with no fault found: the pipeline latency of 5 or 6 cycles (6 or 7
with the spare stage), the two arbiter searches, credits taken at grant, bus
0 before bus 1 into one queue, read and write collisions in the macros, the
stacking of both macro rows in the outline, the pin counts on the north (about
934) and south (about 492) edges, the SRAM minimum pulse width and period
against the 6 ns high phase of the divided clocks, the push buffer read after
the falling edge, and the static IR drop.
