Interface
=========

The block ``cbus`` is the only path between the eight packet engines and the
four coprocessors. Engines post commands on valid/ready ports, supply write
data when the block pulls it, and receive read data on two push buses.
Coprocessors take commands and write data against credits and push read data
without back-pressure. Configuration and event counters are reached over the
chip's 8-bit register ring.

The targets are numbered as follows. Their port names start with the target
name (``qdr0_cmd_valid``, ``hash_push_data``), written ``T_`` below.

======  ======  ========  =================================
Target  Name    Clock     Unit
======  ======  ========  =================================
0       qdr0    clk_half  first QDR SRAM controller
1       qdr1    clk_half  second QDR SRAM controller
2       dram    clk_half  DRAM controller
3       hash    clk_qtr   hash unit
======  ======  ========  =================================


Ports
-----

The budget is the input or output delay that the chip takes from the port's
clock period. It counts from the mean arrival of that clock at the block's
port registers. Every input is taken into registers in the cycle in which it
arrives and every output comes from a register, so no path runs through the
block without a register. Four engine inputs drive logic in their arrival
cycle with no register after the pin, and each of them reaches more than one
register, as follows.

=======================  =============================================================================
Input                    Logic reached in the arrival cycle
=======================  =============================================================================
``cmd_valid[e]``         with ``cmd_ready[e]``, the clock gate enable of engine e's command holding
                         register, and the port's full and ``cmd_ready`` registers
``pull_data_valid[e]``   with ``pull_data_ready[e]``, the clock gate enable of engine e's pull data
                         capture register, the burst word count, the outstanding-burst pointer, the
                         next ``pull_data_ready`` and the registers that steer the word to the pull bus
``pull_req_ready[e]``    with ``pull_req_valid[e]``, the load enable of ``pull_req_valid``, the clock
                         gate enable of the ``pull_req_xfer``, ``pull_req_len`` and ``pull_req_ctx``
                         registers, and the request skid's count and read pointer
``push_ready[8b+e]``     with bus b's registered engine select, the load enable of ``push_valid[b]``,
                         the clock gate enables of bus b's other output registers, the bus's burst
                         state, and the pops of the skid and index FIFO of the target on the bus,
                         which at the last word of a failed burst also set the target's bit of ERR.
                         When bus b chooses first, it also selects the other bus's target, and
                         through it that bus's output registers, burst state, the round-robin
                         pointer and the pops of the target that the other bus starts
=======================  =============================================================================

Engine e uses bit e of each per-engine vector, ``cmd_data[64e+63:64e]`` and
``pull_data[32e+31:32e]``. Push bus b uses bit b of ``push_valid``,
``push_last`` and ``push_err``, ``push_engine[3b+2:3b]``,
``push_xfer[7b+6:7b]``, ``push_ctx[3b+2:3b]`` and ``push_data[32b+31:32b]``.
The ready of engine e on bus b is ``push_ready[8b+e]``.

Engine ports, on the north edge:

=================  ===  =====  ========  ======  ==========================================
Port               Dir  Width  Clock     Budget  Function
=================  ===  =====  ========  ======  ==========================================
cmd_valid          in   8      clk_core  5.4 ns  command offered
cmd_data           in   512    clk_core  5.4 ns  command word, 64 bits per engine
cmd_ready          out  8      clk_core  5.4 ns  command port empty, from a register
pull_req_valid     out  8      clk_core  5.4 ns  pull request to one engine, at most one bit high
pull_req_xfer      out  7      clk_core  5.4 ns  first transfer register of the burst
pull_req_len       out  4      clk_core  5.4 ns  burst length minus one
pull_req_ctx       out  3      clk_core  5.4 ns  context of the write command
pull_req_ready     in   8      clk_core  5.4 ns  engine takes the pull request
pull_data_valid    in   8      clk_core  5.4 ns  pull data word offered
pull_data          in   256    clk_core  5.4 ns  pull data word, 32 bits per engine
pull_data_ready    out  8      clk_core  5.4 ns  block takes pull data, at most one bit high
push_valid         out  2      clk_core  6.0 ns  push word on bus b
push_engine        out  6      clk_core  6.0 ns  destination engine
push_xfer          out  14     clk_core  6.0 ns  transfer register of the word
push_ctx           out  6      clk_core  6.0 ns  context of the read command
push_last          out  2      clk_core  6.0 ns  last word of the burst
push_err           out  2      clk_core  6.0 ns  burst failed, with the last word only
push_data          out  64     clk_core  6.0 ns  push word, 32 bits per bus
push_ready         in   16     clk_core  5.4 ns  engine takes a word from bus b
=================  ===  =====  ========  ======  ==========================================

Coprocessor ports of each target T, on the south edge. The budget is 40% of
the target's own period, 9.6 ns on clk_half and 19.2 ns on clk_qtr.

==============  ===  =====  ========  ========================================
Port            Dir  Width  Clock     Function
==============  ===  =====  ========  ========================================
T_cmd_valid     out  1      T clock   command presented in this target cycle
T_cmd_op        out  4      T clock   op field, bit 0 set for a write
T_cmd_len       out  4      T clock   burst length minus one
T_cmd_addr      out  32     T clock   word address
T_cmd_arg       out  12     T clock   operation argument
T_wr_valid      out  1      T clock   write data word presented
T_wr_data       out  32     T clock   write data word
T_wr_last       out  1      T clock   last word of a write burst
T_cmd_credit    in   1      T clock   one command credit returned per target cycle high
T_wr_credit     in   1      T clock   one write-data credit returned per target cycle high
T_push_valid    in   1      T clock   read data word pushed
T_push_data     in   32     T clock   read data word
T_push_err      in   1      T clock   error on this word
==============  ===  =====  ========  ========================================

Ring, clock, reset, phase and test ports. The ring ports are on the west
edge, ``clk_core`` is at the southwest corner, and the phase outputs are on
the south edge beside the coprocessor ports.

==============  ===  =====  ========  ======  ==========================================
Port            Dir  Width  Clock     Budget  Function
==============  ===  =====  ========  ======  ==========================================
ring_in_valid   in   1      clk_ring  20 ns   ring byte valid
ring_in_data    in   8      clk_ring  20 ns   ring byte
ring_out_valid  out  1      clk_ring  20 ns   ring byte valid
ring_out_data   out  8      clk_ring  20 ns   ring byte
clk_core        in   1                        core clock, 12.0 ns, scan clock in shift mode
clk_ring        in   1                        ring clock, 50.0 ns, asynchronous to clk_core
rst_core_n      in   1      none              core reset, active low, asynchronous
rst_ring_n      in   1      none              ring reset, active low, asynchronous
phase_half      out  1      clk_core  6.0 ns  core cycle ends on a rising edge of clk_half
phase_qtr       out  1      clk_core  6.0 ns  core cycle ends on a rising edge of clk_qtr
test_mode       in   1      static            1 in shift mode
scan_en         in   1      scan_clk  20 ns   1 shifts, 0 captures, in test mode
scan_in         in   16     scan_clk  20 ns   scan chain inputs
scan_out        out  16     scan_clk  20 ns   scan chain outputs
==============  ===  =====  ========  ======  ==========================================


Clocks and target cycles
------------------------

The block has two clock inputs, ``clk_core`` and ``clk_ring``. The target clocks
``clk_half`` (24.0 ns) and ``clk_qtr`` (48.0 ns) are made inside the block by
gating ``clk_core``, so every rising edge of a target clock is also a rising
edge of ``clk_core``. ``phase_half`` is high in exactly the core cycles that
end on a rising edge of ``clk_half``, and ``phase_qtr`` in those that end on a
rising edge of ``clk_qtr``. Every rising edge of ``clk_qtr`` is also a rising
edge of ``clk_half``.

A target cycle of target T runs from one rising edge of T's clock to the
next, and lasts two core cycles on ``clk_half`` and four on ``clk_qtr``. The
coprocessor ports change only just after a rising edge of T's clock and are
sampled only at those edges. A coprocessor model clocked by ``clk_core``
therefore samples ``T_`` outputs and changes ``T_`` inputs at the end of each
core cycle in which the target's phase output is high, and nowhere else. The
chip aligns the real coprocessors' clocks to the phase outputs in the same
way.


Speed grades
------------

The chip can order the block in two speed grades, the base grade and grade
91, which differ only in the period of ``clk_core``. Both have the same
outline, pins (positions, layers and order), function and registers, so the
chip floorplan takes either grade. Both have the function of release 1.1,
which release 1.2 ships in both grades, and REV reads 0x0000_0001 in each. The port tables above give the base grade. In grade 91
the divided clocks and the coprocessor budgets follow the shorter core period,
while the engine, push, phase, ring and scan budgets, the ring clock and the
scan clock stay as they are.

=======================================  =======================  =======================
Port timing                              Base grade               Grade 91
=======================================  =======================  =======================
``clk_core`` period                      12.0 ns (83.3 MHz)       11.0 ns (90.9 MHz)
``clk_half`` period                      24.0 ns                  22.0 ns
``clk_qtr`` period                       48.0 ns                  44.0 ns
``clk_ring`` period                      50.0 ns                  50.0 ns
scan clock in test mode                  40 ns (25 MHz)           40 ns (25 MHz)
engine command and pull ports            5.4 ns                   5.4 ns
``push_ready``                           5.4 ns                   5.4 ns
push outputs                             6.0 ns                   6.0 ns
``phase_half``, ``phase_qtr``            6.0 ns                   6.0 ns
coprocessor ports on ``clk_half``        9.6 ns                   8.8 ns
coprocessor ports on ``clk_qtr``         19.2 ns                  17.6 ns
ring ports                               20 ns                    20 ns
scan ports in test mode                  20 ns                    20 ns
``rst_core_n`` low, at least             8 core cycles (96 ns)    8 core cycles (88 ns)
``rst_ring_n`` low, at least             1 ring cycle (50 ns)     1 ring cycle (50 ns)
=======================================  =======================  =======================

The budgets are counted as in section Ports. Throughput, latency and the
ring frame delay are counted in cycles and are the same in both grades, so a
command to a half-rate target is presented within 7 core cycles, 84 ns in the
base grade and 77 ns in grade 91.


Low-power layout
----------------

The chip can also order the block as the low-power layout, which has the
function of release 1.1 at the base grade's clocks and draws less power. Its
pins, port timing, clocks, resets, registers and function are those of the
base grade, and REV reads 0x0000_0001. Inside, each SRAM port and each bank
of core-domain registers that holds in most cycles is clocked through a clock
gate of its own, which the chip cannot see at the pins. The
timing models of the low-power layout state its clock insertion delay, which
the chip's tree balances as for the base. The layout draws at most 80.0 mW on
the workload at the typical corner.

Software cannot tell the low-power layout from the base grade through the
block. ID, PARAM and REV read the same, and every register, latency and
throughput figure is the same cycle for cycle. Only the power differs, which
software has no need to know, and the chip identifies the part by its own
means outside this block.


Compact derivative
------------------

The chip can also order the block as the compact derivative, which has the
function of release 1.1 at the base grade's clocks in a die of 2,552.0 x
1,595.0 um (4,070,440 um2) instead of 2,853.48 x 1,783.425 um. Its ports,
port timing, clocks, resets, registers, scan chains and function are those of
the base grade, and REV reads 0x0000_0001. Every pin is on the edge of the
base grade's pin, on the same layer and in the same order along that edge.
The positions follow the smaller outline.

=====  ===========================================  =====  =========  =========
Edge   Bus or pin group                             Pins   From (um)  To (um)
=====  ===========================================  =====  =========  =========
north  ``cmd_valid``                                8      31.51      2234.45
north  ``cmd_ready``                                8      34.27      2237.21
north  ``cmd_data``                                 512    37.03      2422.13
north  ``pull_data_valid``                          8      222.41     2425.35
north  ``pull_data_ready``                          8      225.17     2428.11
north  ``pull_data``                                256    227.93     2520.57
north  push bus 0 and ``push_ready[7:0]``           56     1156.67    1249.59
north  pull request (``pull_req_*``)                30     1251.43    1300.65
north  push bus 1 and ``push_ready[15:8]``          56     1302.03    1394.95
south  dram ports                                   123    31.05      334.19
south  qdr0 ports                                   123    339.25     1248.67
south  ``phase_half``                               1      1281.79    1281.79
south  ``phase_qtr``                                1      1291.91    1291.91
south  qdr1 ports                                   123    1325.03    2234.45
south  hash ports                                   123    2239.51    2521.03
west   ``clk_core``                                 1      15.30      15.30
west   ``rst_core_n``                               1      24.82      24.82
west   ``test_mode``                                1      35.02      35.02
west   ``scan_en``                                  1      45.22      45.22
west   ``scan_in[i]`` and ``scan_out[i]`` in pairs  32     492.66     589.90
west   ``clk_ring``                                 1      1031.22    1031.22
west   ``rst_ring_n``                               1      1036.66    1036.66
west   ``ring_in_valid``, ``ring_in_data``          9      1041.42    1081.54
west   ``ring_out_valid``, ``ring_out_data``        9      1086.30    1126.42
=====  ===========================================  =====  =========  =========

An engine's 100 pins take the e-th eighth of the north edge (319.0 um) at a
pitch of 2.76 to 3.22 um, and 1.84 to 2.30 um for engines 3 and 4 beside the
middle group, whose pitch is 1.38 to 1.84 um. The qdr0 and qdr1 pins have a
pitch of 7.36 to 7.82 um, and the dram and hash pins 2.30 to 2.76 um. The scan
pins lie along the channel between the two macro rows at a pitch of 2.72 to
3.40 um, where the base grade spreads them along the rows.


Engine command port
-------------------

A command moves from engine e into the block at a rising edge of ``clk_core``
at which ``cmd_valid[e]`` and ``cmd_ready[e]`` are both high. ``cmd_ready`` is
a register and does not depend on ``cmd_valid``. Once high it stays high
until a command is taken or the core is reset. The engine may change
``cmd_valid`` and ``cmd_data`` freely in cycles in which nothing is taken.

Each port holds one command until the arbiter grants it. If a command is
taken at the end of cycle 0, ``cmd_ready`` is low in cycles 1 and 2 and is
high again from cycle 3 at the earliest, so one engine can post at most one
command every three cycles. ``cmd_ready`` stays low for as long as the
command waits for its grant.

The command word carries the fields below. Every value of every field is
legal, and no command is refused or reported as an error.

======  ======  ===================================================================
Bits    Field   Meaning
======  ======  ===================================================================
63:62   target  0 to 3, as in the target table
61:58   op      op[0] is 1 for a write (pull) and 0 for a read (push), and all four bits go out on ``T_cmd_op``
57:54   len     burst length minus one, for 1 to 16 words
53:22   addr    word address, out on ``T_cmd_addr``
21:15   xfer    first transfer register, word i of the burst using register (xfer + i) mod 128
14:12   ctx     engine context, returned on ``pull_req_ctx`` or ``push_ctx``
11:0    arg     operation argument, out on ``T_cmd_arg``
======  ======  ===================================================================


Arbitration and command order
-----------------------------

The arbiter grants up to two commands per core cycle, one on each command
bus, from two different engines. A grant needs a free entry in the target's
command queue (``CQ_DEPTH`` entries, readable in the PARAM register) and, for
a write, a free entry in the pull list (16 entries shared by all targets).
Entries are counted from the grant, so a grant never meets a full queue. Two
grants to one target in one cycle need two free queue entries, and two write
grants in one cycle need two free pull list entries. Otherwise the bus 1 grant
is not made in that cycle.

The order in which commands enter a target's queue is its grant order. When
both buses grant to one target in one cycle, the bus 0 command is ahead of the
bus 1 command. A target receives its commands in exactly this order. An
engine's commands are granted in the order in which it posted them, because
its port holds only one.

Bus 0 searches for an eligible engine upward from a round-robin pointer, and
bus 1 downward from the position just below it. After each bus 0 grant the
pointer moves to the engine after the one granted. The search order decides
which of several eligible engines is granted, but engines must not rely on it.
Only the following rule and its bound are guaranteed. Each
target keeps a mask of the engines that it has granted. An engine whose bit is
set is not eligible for that target while another engine whose bit is clear
waits for it, and the mask clears when no waiting engine has a clear bit.
Between the cycle in which engine e's command for target T first waits for a
grant and the cycle of its grant, at most 14 commands of other engines are
granted to T. It is at most 7 when e has not been granted to T since T's mask
last cleared.


Coprocessor commands
--------------------

A command leaves its queue at a rising edge of its target's clock, at most one
per target cycle, when the following holds in the core cycle before that
edge:

* it is at the head of the queue,
* the block holds a command credit for the target,
* for a read, the target's push buffer has ``len`` + 1 free words out of 256
  and its index FIFO has a free entry out of 16,
* for a write, the target's write-length FIFO has a free entry.

A command that cannot leave holds back every later command of its target.
Writes do not wait for their data.

``T_cmd_valid`` is high for exactly one target cycle per command, and the
fields are valid in that cycle: ``T_cmd_op`` is op, ``T_cmd_len`` is len,
``T_cmd_addr`` is addr and ``T_cmd_arg`` is arg. The target number, xfer, ctx
and the engine number stay in the block.

After a core reset the block holds 8 command credits for each target, and
each command presented uses one. The coprocessor returns one credit for each
target cycle in which ``T_cmd_credit`` is high. It must never hold the line
high for more credits than it has been given.

When nothing else is in the way, a command to a half-rate target taken from
the engine port at the end of core cycle 0 is presented with ``T_cmd_valid``
high from core cycle 5 or 6, depending on the phase of ``clk_half``. The
required bound is 7. For hash the command is presented from core cycle 5 to 8.


Writes
------

Pull requests
~~~~~~~~~~~~~

When a write is granted, its pull request enters the pull list, which keeps
grant order across all engines and targets. The request at the head is issued
only when its target's pull buffer has room for ``len`` + 1 of its 512 words
and fewer than 8 issued bursts still lack data. Each issued request returns its
pull list entry to the arbiter.

The request is presented to the engine e that posted the write with
``pull_req_valid[e]`` high and ``pull_req_xfer``, ``pull_req_len`` and
``pull_req_ctx`` set to the command's xfer, len and ctx. It moves at a rising
edge at which ``pull_req_valid[e]`` and ``pull_req_ready[e]`` are both high.
Until then the request and its fields are held. With ``pull_req_ready`` high,
the next request can be presented in the cycle after the transfer, so one
request moves per cycle. At most one bit of ``pull_req_valid`` is high.

Pull data
~~~~~~~~~

The engine answers each request that it has taken with ``len`` + 1 words from
transfer registers xfer, xfer + 1, up to xfer + len, modulo 128, in that
order. A word moves at a rising edge at which ``pull_data_valid[e]`` and
``pull_data_ready[e]`` are both high. ``pull_data_ready`` is a register with at
most one bit high. It is high for the engine of the oldest issued burst whose
words are not all in, and passes to the engine of the next burst in the cycle
after the last word moves. Pull data therefore arrives in the order in which
the requests were issued, one word per core cycle at most, and the words that
other engines offer in the meantime are not taken. Note that
``pull_data_ready[e]`` can rise before engine e has taken the request, so an
engine offers data only for requests that it has taken. It may offer the next
word of its oldest taken request in any cycle and may leave gaps.

Write data to the coprocessor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block sends the data of each target's writes in the order in which their
commands were presented, one word per target cycle at most, starting no
earlier than the target cycle after the write's command. ``T_wr_valid`` is high
for one target cycle per word with ``T_wr_data``, and ``T_wr_last`` is high on
the last word of each burst. Word i of a burst is the i-th word pulled for
that write. Gaps can appear within and between bursts while data is still
being pulled or while no credit is held.

After a core reset the block holds 8 write-data credits for each target, and
each word presented uses one. The coprocessor returns one credit for each
target cycle in which ``T_wr_credit`` is high, and never more than it has been
given. It must accept a write command before its data has arrived and must
not hold back credits while it waits for that data.


Reads
-----

Coprocessor pushes
~~~~~~~~~~~~~~~~~~

For each read command presented, the coprocessor pushes exactly ``len`` + 1
words, for the target's reads in the order of their commands, starting no
earlier than the target cycle after the command. A word is pushed in a target
cycle with ``T_push_valid`` high and is always taken, because its space was
reserved before the command was presented. ``T_push_err`` high on any word of a
burst marks the whole burst as failed. Writes produce no pushes.

Push buses
~~~~~~~~~~

Each pushed word is delivered to the engine that posted the read, on one of
the two push buses. For word i of a burst, bus b shows:

* ``push_engine`` the posting engine,
* ``push_xfer`` (xfer + i) mod 128,
* ``push_ctx`` the command's ctx,
* ``push_data`` the i-th word pushed for that read,
* ``push_last`` high for word ``len`` only,
* ``push_err`` high for word ``len`` when ``T_push_err`` was high on any word of
  the burst, and low on every other word.

A word moves at a rising edge at which ``push_valid[b]`` and
``push_ready[8b + push_engine]`` are both high. Bus b ignores the other bits
of ``push_ready``. While ``push_valid[b]`` is high and the word has not moved,
every field of bus b is held. Outside a core reset, ``push_last`` and
``push_err`` have meaning only while ``push_valid`` is high.

A burst is offered to the buses only when the coprocessor has pushed all of
its words. It then stays on one bus, in word order, with no word of another
burst between its words, and with ``push_ready`` high it moves one word in
every core cycle. A target's bursts start in the order of its read commands,
and a burst starts only after the last word of the target's previous burst
has been loaded on its bus. Both buses can start bursts of two different
targets in one cycle, and the next burst on a bus follows the last word of the
previous one without an idle cycle. When the word of one bus did not move in
the previous cycle and that of the other did, the other bus chooses first, so
that an engine that is not ready does not hold a target back from the bus that
is moving. A bus whose word does not move in a cycle starts no burst in that
cycle, and a complete burst that it would have chosen starts on the other bus
in that cycle if that bus is between bursts and its own word moves or it shows
none.

Targets are served round-robin. While ``push_ready`` is high, a target whose
oldest burst is complete starts it after at most three bursts of other
targets have started, counted from the third rising edge of ``clk_core``
after the rising edge of the target's clock that follows the one at which the
block takes the burst's last word, and not before the ``clk_core`` edge after
the one at which the last word of the target's previous burst is loaded. A
burst starts at the edge at which its first word is loaded on a bus.

Bursts can complete in any order, including two bursts of one engine and one
target that use different buses. An engine tracks its reads by ``push_xfer``,
``push_ctx`` and ``push_last`` and must not rely on the order in which bursts
complete.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Both buses grant commands for one target in one cycle
     - Both enter the queue in that cycle, bus 0's ahead of bus 1's.
   * - Several engines wait for one target
     - The order is free within the round-robin and mask rule above.
   * - Two engines write one coprocessor address
     - Commands and their data reach the coprocessor in grant order. Which engine is granted first is free.
   * - A read granted after another engine's write to the same target
     - The read is presented after the write. The write's data can still be on ``T_wr_data`` after the read's command, and whether the read returns the new data is the coprocessor's own rule.
   * - A read and a write from different engines with no other relation
     - No order is guaranteed. A command taken at any port after a write's pull request has been presented is granted after that write.
   * - Two commands of one engine to one target
     - Presented, pulled and pushed in the order posted.
   * - Commands to different targets
     - No order between targets.
   * - Pull requests for different targets
     - Issued in grant order. A request that waits for pull buffer room holds back all later ones.
   * - Pull data offered by several engines in one cycle
     - Only the engine of the oldest issued burst has ``pull_data_ready``.
   * - Two targets with a burst ready and one free bus
     - One starts and the other waits. The choice is round-robin over targets, as above.
   * - Two targets with a burst ready and two free buses
     - Both start in the same cycle on different buses.
   * - Two bursts of one target
     - They start in command order. The later one starts only after the earlier one's last word is loaded on its bus, possibly on the other bus, so its first word can move before that last word when the engine's ready differs between the buses.
   * - Two bursts of one engine from different targets
     - They can run at the same time on the two buses, each moved by its own ``push_ready`` bit, with no order between them.
   * - An engine holds ``push_ready`` low on one bus
     - That bus waits. The other bus goes on serving other targets.
   * - An engine holds ``pull_req_ready`` low
     - Every later pull request waits behind its request. Writes are still granted until the pull list is full.

Engines must take pull requests and push words without waiting for a command
of their own to be taken, and must supply the data of every pull request
that they take. Coprocessors must return credits and push read data without
waiting for later commands or write data. The block does not check the rules
that this document sets for engines, coprocessors and the ring master, and its
behaviour after a violation is not specified.


Register ring
-------------

A ring frame is seven bytes on consecutive ring cycles with ``ring_in_valid``
high, and ``ring_in_valid`` must stay high for all seven. The byte after a
status byte, or the first valid byte after a cycle with ``ring_in_valid`` low,
is a header, so frames may follow each other without a gap. The ring master
sends bits 2:0 of the status byte as 0.

====  ==================================================================
Byte  Content
====  ==================================================================
0     header, bit 7 set for a write, bits 6:0 the node address
1     register address
2..5  data, bits 7:0 in byte 2, written by a write and returned by a read
6     status, bit 0 done, bit 1 error, bit 2 no register, bits 7:3 passed unchanged
====  ==================================================================

The block is node 1. Every byte, in a frame for this node or not, is delayed
by the same 14 ring cycles. A byte taken from ``ring_in_valid`` and
``ring_in_data`` at ring edge n is driven on ``ring_out_valid`` and
``ring_out_data`` from edge n + 14, so the next node takes it at edge n + 15.
``ring_out_data`` is 0 in every cycle in which ``ring_out_valid`` is low. Frames
for other nodes, and frames for this node that it does not serve, pass
unchanged.

For a frame addressed to node 1 the block performs the access and rewrites
bits 2:0 of the status byte. Bit 0 is set, bit 1 is set when a core reset
overlapped the access, and bit 2 is set when the address holds no register or,
for a write, holds a read-only one. A read returns the register in bytes 2 to
5, or zero when bit 1 or bit 2 is set, and a write passes its data bytes
unchanged. A write with bit 2 set has changed nothing. A write with bit 1 set
may not have been done, and the core reset has set the registers to their
reset values in any case.

The node holds two of its own frames at a time, each from its header until
its status byte leaves 20 ring cycles later. A frame for node 1 is therefore
served only when the frame two before it that the node served had its header
at least 20 ring cycles earlier. Two frames may follow back to back (headers 7
cycles apart), and a third must wait until 20 cycles after the first. A frame
that breaks this rule passes unchanged with bit 0 of its status clear and can
be sent again. Accesses are performed in frame order, so a read that follows a
write to the same register returns the written data, also back to back.

==========  =========  ======  =====================================================================
Address     Name       Access  Content
==========  =========  ======  =====================================================================
0x00        ID         RO      0x43425553
0x01        CTRL       RW      bit 0 enables the event counters (0 after reset, 1 in release 1.0), writing 1 to bit 1 clears every counter, bits 31:1 read 0
0x02        SCRATCH    RW      32 bits without function, 0 after reset
0x03        PARAM      RO      bits 7:0 ``CQ_DEPTH``, 15:8 pull list depth (16), 23:16 index FIFO depth (16), 31:24 command credits (8)
0x04        ERR        RW1C    bit t is set when a failed burst of target t is loaded on a push bus, writing 1 clears it, and a new error wins over the clear
0x05        REV        RO      bits 7:0 the metal revision (0x01), bits 31:8 zero, no register in release 1.0
0x10..0x1F  COUNT0-15  RO      event counters 0 to 15, 32 bits, 0 after reset, wrapping
==========  =========  ======  =====================================================================

The map is that of release 1.1, and the table notes the two points in which
release 1.0 differs. Every other register has the same reset value and
behaviour in both releases. All addresses not in the table hold no register,
so an access to 0x06 to 0x0F or 0x20 to 0xFF, and in release 1.0 to 0x05,
sets status bit 2. REV takes a new value with each metal-only revision of the
block.

While CTRL bit 0 is 1, each counter adds the number of its events in every
core cycle, one at most except where the table says two. Since bit 0 is 0
after a core reset, the counters stand still until a ring write sets it.

=======  ==========================================================================
Counter  Event
=======  ==========================================================================
0, 1     command granted on bus 0, bus 1
2..5     command presented to target 0 to 3
6, 7     word moved on push bus 0, bus 1
8        pull request taken by an engine
9        pull data word taken
10..13   an engine waits for target 0 to 3 while the target has no free queue entry
14       failed burst delivered, counted when its last word moves, on each bus (two at most)
15       a push bus holds a word that its engine does not take, on each bus (two at most)
=======  ==========================================================================

Configuration and counters are in the core domain. A ring reset leaves them
unchanged, and a core reset sets them to their reset values. An event in core
cycle k is in its counter from edge k + 2. A write of CTRL with bit 1 set
clears every counter at the edge of that write, and the events that would
have been added at that edge are lost.


Resets
------

Both resets are asserted asynchronously and released in step with their
domain's clock. ``rst_core_n`` clears the core logic and both target clock
domains, and stops ``clk_half`` and ``clk_qtr``. ``rst_ring_n`` clears the ring
node and the core-side responder of its handshake. The chip resets the
coprocessors and the transaction state of every engine together with
``rst_core_n``. No port takes a transfer while the logic behind it is in reset.

========================================  ======================  ======================
Port                                      During the core reset   During the ring reset
========================================  ======================  ======================
``cmd_ready``                             0                       unaffected
``pull_req_valid``                        0                       unaffected
``pull_data_ready``                       0                       unaffected
``push_valid``                            0                       unaffected
``push_last``, ``push_err``               0                       unaffected
``T_cmd_valid``, ``T_wr_valid``           0                       unaffected
``T_wr_last``                             0                       unaffected
``phase_half``, ``phase_qtr``             0                       unaffected
``ring_out_valid``, ``ring_out_data``     unaffected              0
data and field outputs                    any value               any value
========================================  ======================  ======================

The data and field outputs (``pull_req_xfer``, ``pull_req_len``,
``pull_req_ctx``, ``push_engine``, ``push_xfer``, ``push_ctx``, ``push_data``,
``T_cmd_op``, ``T_cmd_len``, ``T_cmd_addr``, ``T_cmd_arg``, ``T_wr_data``)
are not reset and have meaning only with their valid
signal. Inputs to the logic in reset are ignored.

``rst_core_n`` must be held low for at least 8 core cycles (96 ns) and
``rst_ring_n`` for at least one ring cycle (50 ns). The Specification, section
Resets, derives both. The 8 cycles also cover the engines. An engine runs on
``clk_core`` and, like the block, must see the reset low at two clock edges,
which a pulse of three core periods (36 ns) ensures from any phase.

A core reset discards every command, pull request, pull burst, write word and
push in flight, and nothing partial is presented afterwards. The block holds
no record of what an engine has taken, and pull data carries no tag, so the
chip resets the following in every engine with the same pin:

* Commands. Every command that the block has taken is abandoned. A command
  that is offered but not yet taken may stay offered, and is taken once
  ``cmd_ready`` rises.
* Pull requests. Every pull request that the engine has taken is dropped
  with the words not yet sent, and ``pull_data_valid`` falls.
* Pushes. Every read that waits for push words is abandoned, and its
  transfer registers are free again.

An engine that kept a taken pull request would answer the first pull request
after the reset with the old words, and the block would write them to the
address of the new write. An engine that kept a read would wait for it
forever. The credits
restart at 8 command and 8 write-data credits per target, and the queues,
pull list and buffers are empty. The core logic is released at edge R, the
second rising edge of ``clk_core`` after ``rst_core_n`` rises, or the third when
the first edge falls in the synchronizer's sampling window. ``phase_half`` and
``phase_qtr`` are first high in the cycle from R + 1 to R + 2, so edge R + 2 is
the first rising edge of both divided clocks, and the phase is the same after
every core reset. ``cmd_ready`` is first high in the cycle from R + 3 to
R + 4, so no command can reach a target that is still in reset. A command
offered in that first cycle is taken at edge R + 4 and handled normally.

A ring reset discards every frame held in the ring node, and
``ring_out_valid`` can fall in the middle of a frame, so every node of the ring
is expected to be reset together. A register write whose request had reached
the core before the reset is done in full or not at all, and configuration is
never written with other data. After ``rst_ring_n`` rises, the ring master
keeps ``ring_in_valid`` low for at least one ring cycle before the first
header. The node drops input bytes until it has seen ``ring_in_valid`` low for
one ring cycle, so a frame cut by the release is dropped whole and never
forwarded in part.

The ring reset ends at the fourth ring edge after ``rst_ring_n`` rises, by
which the node's reset synchronizer has released it and the node has seen
``ring_in_valid`` low. A frame whose header arrives at the fifth edge, the first
ring cycle after the reset ends, is served normally. One whose header arrives
earlier is dropped whole, except that at the fourth edge it may be served.

During a core reset alone the ring keeps running, and a frame for node 1 is
answered with bits 0 and 1 of its status set. A read is reported without bit
1 only when no core reset overlapped it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - First access after a reset
     - Outcome
   * - engine command in the first cycle after ``rst_core_n`` rises
     - not taken, since ``cmd_ready`` is first high from edge R + 3
   * - engine command in the first cycle with ``cmd_ready`` high
     - taken and handled normally
   * - ring frame whose header arrives in the first ring cycle after
       ``rst_core_n`` rises
     - served normally, with good status
   * - ring frame whose header arrives at one of the first three ring edges
       after ``rst_ring_n`` rises
     - dropped whole, not forwarded and no access
   * - ring frame whose header arrives at the fourth ring edge after
       ``rst_ring_n`` rises
     - dropped whole or served
   * - ring frame whose header arrives at the fifth ring edge or later
     - served normally


Scan
----

In functional mode ``test_mode`` and ``scan_en`` must be 0. In test mode
``test_mode`` is 1, ``clk_core`` carries the 25 MHz scan clock, the ring domain
is clocked from ``clk_core``, and the reset synchronizers pass ``rst_core_n``
and ``rst_ring_n`` straight through, so both must be held high. ``scan_en`` at
1 shifts the chains, with every clock gate held open. ``scan_en`` at 0 is a
capture cycle, in which every flop takes its functional input on the scan
clock edge. All flops shift through 16 chains from ``scan_in[i]`` to
``scan_out[i]``, and the ring-domain flops form a chain of their own. Before
the chains are stitched, ``scan_in`` is unused and ``scan_out`` is 0.
