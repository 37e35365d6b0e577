Specification
=============

``cbus`` is the command bus and push/pull fabric between the eight packet
engines and the four coprocessors of the network processor. It is one flat
sky130hd block with eight dual-port SRAM macros and about 34,000 placed
instances, clocked at 12.0 ns (83.3 MHz) at the ss_100C_1v60 corner.

Engines post 64-bit split-transaction commands. An arbiter grants up to two of
them per core cycle onto two command buses, gated by credits, into one
command queue per target held in flops. A write is dispatched to its
coprocessor at once, while a pull engine fetches its data from the engine
into the target's pull buffer, from which the coprocessor is fed in command
order. A read reserves push buffer space and an index FIFO entry at dispatch.
The coprocessor pushes the results into the push buffer, and a push
arbiter returns them over two push buses to the engines' transfer registers.
Configuration and 16 event counters are reached over the chip's 8-bit
register ring.

What the ports and registers show is specified in the Interface document.
This document gives the structure behind it and the derivation of its sizes
and margins.


Units
-----

===================  =====  ==============  ==============================================================
Unit                 Count  Clock           Function
===================  =====  ==============  ==============================================================
cbus_cmd_port        8      core            command holding register of one engine
cbus_cmd_arb         1      core            two round-robin grants per cycle, queue and pull credits, fairness masks
cbus_cmd_bus         1      core            two 8:1 command bus muxes and their bus registers
cbus_cmd_queue       4      core            command queue of one target in flops, two write ports, one read port
cbus_pull_engine     1      core            pull list, pull requests, pull data, 32-bit pull bus
cbus_tgt             4      core, target    dispatch, command port and credits, both buffers of its target
cbus_tgt_write       4      target          write-length FIFO, pull buffer reads, write-data port and credits
cbus_tgt_read        4      core, target    push capture, index FIFO, push space, push buffer reads and skid
cbus_push_arb        1      core            push buffer reads into two push buses
cbus_csr             1      core            configuration registers and event counters
cbus_ring_resp       1      core            core-side responder of the ring handshake
cbus_ring_node       1      ring            8-bit register ring node
cbus_clkgen          1      core            clock dividers, phase outputs, ring clock mux, reset synchronizers
cbus_sram_pull       4      core, target    pull buffer wrapper, 512 x 32
cbus_sram_push       4      target, core    push buffer wrapper, 256 x 32
cbus_clkgate         many   any             clock gate cell wrapper
cbus_clkmux          1      any             clock mux cell wrapper
cbus_sync            many   any             two-stage synchronizer
cbus_rstsync         2      any             reset synchronizer with test bypass
===================  =====  ==============  ==============================================================

The parameters are held in ``cbus_pkg``.

=================  =====  ==========================================================
Parameter          Value  Meaning
=================  =====  ==========================================================
CQ_DEPTH           12     command queue entries per target, any value from 12 to 24
PULL_LIST_DEPTH    16     pull list entries, shared by all targets
IDX_DEPTH          16     index FIFO entries per target
CMD_CREDITS        8      coprocessor command credits held after reset, per target
WR_CREDITS         8      coprocessor write-data credits held after reset, per target
PULL_WORDS         512    pull buffer words per target
PUSH_WORDS         256    push buffer words per target
=================  =====  ==========================================================

``CQ_DEPTH`` was 16 for the first synthesis and is set in the range 12 to 24
to bring the placed instance count nearest 34,000. Each queue entry costs
about 900 placed instances. At 14 the placed count was 30,747 before the clock
tree (place_depth14), but the tree, port buffers and repair added 6,263
instead of the 2,900 expected, so the first routed layout had 37,010 by the
flow's count (route_depth14). The depth was therefore set to 12, the least
that the range allows. Its routed layout has 35,671 by the same count
(route_depth12), and sign-off counts 35,884 placed cells once every port has a
buffer (route_ports). It is the only size chosen for area. Every other size
follows from the rates and latencies below.


Command path
------------

The command word is given in the Interface document, section Engine command
port. A queue entry holds command bits 61:0 followed by the 3-bit engine
number, 65 bits in all. The target bits are dropped, since every queue
belongs to one target.

Pipeline
~~~~~~~~

Each stage starts and ends in registers. The cycles below are core cycles for
a command with no contention, numbered from the cycle in which the engine port
takes it.

=====  ==========================================================================
Cycle  Stage
=====  ==========================================================================
0      ``cmd_valid`` and ``cmd_ready`` are high, and the holding register loads
1      the arbiter turns the registered requests into registered grants and updates the credits
2      the bus muxes copy the granted holding registers into the two bus registers
3      the queue entry is written, and a write also enters the pull list
4      the head is valid, and dispatch checks it against the credits, push space and index FIFO
5      ``T_cmd_valid`` is high if cycle 4 ended on a target edge, else dispatch happens now
6      ``T_cmd_valid`` is high after a dispatch in cycle 5
=====  ==========================================================================

Every check at dispatch uses registers only. Dispatch happens in a core cycle
that ends on a rising edge of the target's clock, and the command output
register loads at that edge. For a half-rate target ``T_cmd_valid`` is
therefore high from cycle 5 or cycle 6. The required bound of 7 cycles leaves
one spare stage, kept for a second bus register in case the grant fan-out
across the block needs one. For hash, dispatch can wait up to three cycles for
its edge, and the command appears from cycle 5 to 8.

The holding register is read by the bus mux in cycle 2 and is free from cycle
3, so one engine can post a command every three cycles at most.

Arbiter
~~~~~~~

The arbiter sees a request from every engine whose holding register is full
and that was not granted in the previous cycle. An engine is eligible when its
target has a queue credit, when for a write the pull list has a credit, and
when the target's fairness mask does not hold it back.

Two searches run in parallel. Bus 0 looks upward from the round-robin pointer
and bus 1 downward from the position just below it, both wrapping, so they
pick the same engine only when one engine alone is eligible. The bus 1 pick is
dropped in the same cycle in these cases:

* both searches picked the same engine,
* both picked one target and its queue credit is below two,
* both picked writes and the pull credit is below two.

After a bus 0 grant the pointer moves to the engine after the one granted.

Queue credits count free entries per target. They start at ``CQ_DEPTH``, drop
by one for each grant and rise by one when the target's queue is popped, so a
grant never writes a full queue. The pull credit starts at 16, drops by one
for each write grant and rises by one when a pull request is issued, so the
pull list never overflows. The credit update, including its compare against
one and two, is done within the grant cycle. The counters keep the flags
"at least one" and "at least two" as registers beside the count, so that the
grants only drive the final select.

Round-robin alone can lock an engine out once credits run short. With a
target's queue full, a credit frees in one cycle and the engine that the
searches reach first takes it, and the engines near the pointer can take every
freed credit while one far from it never sees one. Each target therefore has a
registered fairness mask of eight bits. An engine granted for the target sets
its bit. An engine whose bit is set is not eligible for the target while
another engine that requests the target has a clear bit. When no requesting
engine of the target has a clear bit after the cycle's grants, the mask
clears. Within one mask round every engine is granted at most once for the
target, and the round cannot end while an engine with a clear bit still
waits. An engine that keeps requesting a target is therefore granted after at
most 7 other grants of that target when its bit is clear, and at most 14 when
it was already granted in the current round. The mask counts every requester
of the target, whether or not it is eligible, so a write that waits for a pull
credit holds back the other engines' commands to its target once each of them
has been granted in the current round.

Command queues
~~~~~~~~~~~~~~

Each queue is a ring of ``CQ_DEPTH`` entries in flops, with one-hot write and
read pointers. Bus 0 writes at the write pointer and bus 1 at the next entry
when both write one queue, so bus 0's command is ahead. The head is the entry
at the read pointer and comes from registers. Entry banks are clock-gated.
Because the queue holds one target's commands in grant order and dispatch
reads only its head, a target receives its commands in grant order.

Dispatch
~~~~~~~~

``tgt_edge[t]`` is high in each core cycle that ends on a rising edge of
target t's clock. In such a cycle the head of queue t is dispatched when:

* the head is valid,
* the command credit count is at least one,
* for a read, the push buffer has ``len`` + 1 unreserved words and the index
  FIFO has a free entry,
* for a write, the write-length FIFO has a free entry.

The target's command registers then load at the edge and the queue pops,
which returns one queue credit to the arbiter. ``T_cmd_valid`` is loaded at
every target edge, so it is high for exactly one target cycle per dispatch,
while the fields load only on dispatch. Writes are dispatched without waiting
for their data.

``T_cmd_credit`` is captured in a register on the target clock at each target
edge. The core-side command credit counter adds a captured credit only in the
``tgt_edge`` cycle, when the capture register is about to change, so a credit
that stays in the register for two or four core cycles is counted once. The
write-data credits are counted on the target clock beside the write-data
port.


Write path
----------

Pull list
~~~~~~~~~

A granted write enters the pull list in cycle 3, bus 0 first, as
{target, engine, xfer, len, ctx}. The list has 16 entries and keeps grant order
across all targets. Without the pull credit, a write would give its queue
credit back at dispatch, before its data moved, and with one engine holding
``pull_req_ready`` low the list would need room for every write in flight (four
queues and the coprocessors' credits). The pull credit puts the list inside
its own credit loop instead.

The head of the list is issued when its target's pull buffer has room for
``len`` + 1 words, the outstanding-burst list (8 entries) has room and the
request skid has room. Room is kept as a free count per target, reduced at
issue and increased by one for every change of the pull buffer read pointer
that the target side returns, which moves by at most one word per core cycle.
An issue comes off the count one cycle late, to keep the adder off the issue
path, so in the cycle after an issue its target takes another request only
with 32 words free.
Issue writes the request into a two-entry skid buffer and returns the pull
credit. The skid feeds the request output register, whose hold enable the
``pull_req_ready`` pin drives directly, so one request per cycle moves while
the engine is ready.

Pull data
~~~~~~~~~

Issued bursts are kept in an outstanding-burst list in issue order. Only the
engine of the oldest burst whose words are not all in gets
``pull_data_ready``, so the words on the pull bus always belong to that
burst and need no tag. A design in which engines sent pull data unasked would
need a buffer per engine and an order rule between them. The ready register
moves to the engine of the next outstanding burst in the cycle after the
burst's last word is taken, so the pull bus has no idle cycle between bursts.
A burst counts as outstanding from its issue, which can be before the engine
has taken its request.

A taken word goes from its pin capture register to the 32-bit pull bus
register and is written into the target's pull buffer at the target's write
pointer on ``clk_core``. Space was reserved at issue, so nothing after the pin
can stall. The count of words written, which the target side compares
against, is updated on the edge at which the macro takes the write.

Write data
~~~~~~~~~~

At dispatch the length of a write enters the target's write-length FIFO of 16
entries. The target side reads the pull buffer on the target clock and sends
the words of the dispatched writes in command order, one per target cycle
while it holds a write-data credit, with ``T_wr_last`` on each burst's last
word. A word is read only at a target edge later than the edge at which it
was written, which is at least one core cycle later, so a read and a write of
one address never meet on one edge. The words read are returned to
the pull engine as the pull buffer read pointer.

Because pull requests are issued in grant order and the coprocessor drains
its pull buffer in command order, which is the same order for one target, the
data of one target's writes always arrives in the order that the coprocessor
wants it.


Read path
---------

Push reservation and index FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read reserves ``len`` + 1 words of its target's push buffer and one index
FIFO entry at dispatch, so no coprocessor push is ever refused. The free count
starts at 256 and never exceeds it. The index FIFO entry holds the engine,
xfer, len and ctx of the burst, and the burst's error flag. The coprocessor
returns read data in command order, so the entries need no tag.

Pushed words are captured on the target clock and written into the push
buffer at the next target edge. ``T_push_err`` on any word sets the flag of
the burst that the word belongs to, which is kept in the target domain and
cleared when its entry is handed out again. A burst is complete when its last
word has been written, and only complete bursts are offered to the push
arbiter, so a bus never waits on a slow coprocessor in the middle of a burst.

The core side reads the push buffer on ``clk_core`` into a skid of three
words, whose entries are the capture registers of ``dout1`` and are placed
against the macro's pins. A read is issued whenever a written word is waiting
and the skid has room for it, counting the read in flight, so one word per
core cycle can leave. The macro gives its read data after the falling edge and
the skid entry loads at the next rising edge. A reservation comes off the free
count one cycle after its dispatch, which keeps the adder off the dispatch
path, and the count is exact again by the next target edge. A word's space is
returned one cycle after it leaves the skid, which keeps ``push_ready`` out of
the counter, and an index FIFO entry is released when its last word enters a
push output register.

Push arbiter
~~~~~~~~~~~~

Each of the two push buses carries one burst at a time, word after word, and
each target is served by at most one bus at a time. A free bus takes a target
whose oldest burst is complete and whose skid holds a word, round-robin over
the targets from a pointer that moves past each target started, and both
buses can start bursts of two different targets in one cycle. Bus 0 chooses
first, unless its word did not move in the previous cycle while that of bus 1
did, and then bus 1 chooses first, so that an engine that is not ready does not
hold a target back from the bus that is moving. The bus that chooses first
keeps its target only if its output register loads in that cycle, and
otherwise the other bus may take the same target. Every result of the picks
is formed from registers for both choices of the second bus, and the load
enable of the first bus selects between them last, in front of each register,
pop and clock gate enable, so that ``push_ready`` passes one select more than
before and no priority search.

The output register of a bus holds the engine, ``push_xfer`` as xfer plus the
word number modulo 128, ctx, the last and error bits and the data. It loads a
new word when it is empty or when ``push_ready`` of its engine on that bus is
high, since that pin acts directly on the hold enable. A registered ready
would let the register move a word only every other cycle and halve each bus.


Throughput
----------

Each coprocessor takes one command and pushes one word per cycle of its own
clock. The three half-rate targets each take 0.5 commands per core cycle and
hash takes 0.25, so with all four busy on single-word reads the fabric must
carry 3 x 0.5 + 0.25 = 1.75 commands and 1.75 pushed words per core cycle.

============================  ===================  ==============
Stage                         Capacity per cycle   Needed
============================  ===================  ==============
engine ports                  8 / 3 = 2.67         1.75
arbiter and command buses     2                    1.75
queue writes                  2 per target         0.5 per target
dispatch                      0.5 or 0.25          0.5 or 0.25
core-side push buffer reads   1 per target         0.5 per target
push buses                    2                    1.75
============================  ===================  ==============

The command buses and push buses run at 87.5% of their capacity. The push
buses reach it only because a bus moves a word in every cycle that its engine
is ready and starts the next burst without an idle cycle. An idle cycle after
each single-word burst would cap each bus at 0.5 words per cycle. Because only
complete bursts are started, a long burst also moves at one word per cycle and
does not hold a bus at the coprocessor's own rate.

Each engine port holds one command, so an engine whose command waits for a
full queue offers nothing to the other targets. The sustained rate is reached
when the offered load per target is at least its coprocessor's rate, for
example with two engines posting to each target.

The figures ``bench_cmd_per_cycle`` and ``bench_push_per_cycle`` are measured by
the testbench run ``test=workload``, which counts the commands presented at
the coprocessor ports and the words moved on the push buses over a window of a
whole number of ``clk_qtr`` periods after the queues have filled. Each must be
at least 1.75. ``bench_cmd_latency_half`` comes from ``test=latency`` alone, takes the
worse of the two ``clk_half`` phases and must be at most 7.


Buffer sizes
------------

Index FIFO
~~~~~~~~~~

Let L be a coprocessor's read latency, in target cycles from the edge at
which it takes a read command to the edge from which it drives the first
word. For single-word reads at one per target cycle, an index FIFO entry is
held for the following target cycles, counted from the dispatch edge:

==========================================================  ===================  ===================
Step                                                        ``clk_half``         ``clk_qtr``
==========================================================  ===================  ===================
command register to the coprocessor                         1                    1
coprocessor read latency                                    L                    L
push capture register                                       1                    1
push buffer write                                           1                    1
core-side read, skid and push output register (3 core)      1.5                  0.75
wait for a push bus (1 core at most)                        0.5 at most          0.25 at most
release seen by the next dispatch edge                      0.5, or 1 after a    0.25, or 1 after a
                                                            wait                 wait
**Total**                                                   **L + 5 or L + 6**   **L + 4 or L + 5**
==========================================================  ===================  ===================

An entry released at a dispatch edge is used again only at the next one, so
a wait for a bus holds the entry for a whole target cycle more. A target alone
never waits. It then has L + 5 entries in use on ``clk_half``, so 16 entries
keep full rate up to L = 11 (264 ns), and a longer latency lowers the read
rate to 16 / (L + 5) reads per target cycle. Hash alone has L + 4 in use and
keeps full rate up to L = 12 (576 ns), with 16 / (L + 4) beyond.

With all four targets busy, the three half-rate targets complete bursts on
the same ``clk_half`` edge, every other time together with hash, and the two
buses start them over two core cycles. The half-rate targets then keep full
rate up to L = 10 (240 ns), and beyond it their rate is about 16 / (L + 5.5),
which is 0.97 at L = 11, so the block carries about 1.70 commands and pushed
words per core cycle instead of 1.75. Hash keeps full rate up to L = 11
(528 ns), and beyond it takes between 16 / (L + 5) and 16 / (L + 4).

Any stage added to the push path lowers each limit by one. Bursts longer than
one word hold an entry for more cycles but need fewer entries, since a target
pushes one word per cycle.

Push and pull buffers
~~~~~~~~~~~~~~~~~~~~~

The index FIFO of a target holds 16 reads of up to 16 words, 256 words in
all, which is the size of the push buffer, so with long bursts the push space
and the index FIFO run out together. The same space holds the words of
engines that keep ``push_ready`` low, until dispatch of reads to that target
stops. The 512-word pull buffer holds 32 bursts of 16 words between the pull
bus, which fills it at up to one word per core cycle, and the coprocessor,
which drains it at one word per target cycle.

Credits
~~~~~~~

Let c be the number of target cycles from the edge at which a coprocessor
takes a command to the edge from which it drives ``T_cmd_credit`` for it. A
command credit used at dispatch edge 0 is taken by the coprocessor at edge 1,
driven from edge 1 + c, captured at edge 2 + c, added to the count at edge
3 + c and used again for the dispatch at edge 4 + c. The 8 command credits
therefore sustain one command per target cycle for c <= 4.

A write-data credit is used when the pull buffer read is issued at edge 0. The
word is presented from edge 1 and taken by the coprocessor at edge 2, which
drives ``T_wr_credit`` from edge 2 + c. The credit is captured at edge 3 + c,
counted at edge 4 + c and used again at edge 5 + c, so the 8 write-data
credits sustain one word per target cycle for c <= 3.

Command queue
~~~~~~~~~~~~~

An entry freed by a dispatch can be granted from the first core cycle of that
command's ``T_cmd_valid``, and a command granted in cycle 1 can be dispatched
from cycle 4. A half-rate target drains one entry every two cycles, so three
entries would keep it busy. The queue depth of 12 to 24
entries absorbs bursts of commands from all eight engines, and its exact value
is set for area.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 18 14

   * - Instance
     - Macro
     - Port 0 (write)
     - Port 1 (read)
     - Orientation
   * - pull buffer, one per target
     - sky130_sram_2kbyte_1rw1r_32x512_8, 683.1 x 416.5 um
     - clk_core, from the pull bus
     - target clock, to the write-data port
     - MX, port 0 faces north
   * - push buffer, one per target
     - sky130_sram_1kbyte_1rw1r_32x256_8, 479.8 x 397.5 um
     - target clock, from the coprocessor
     - clk_core, to the push arbiter
     - R0, port 0 faces south

Port 0 of each macro is used only for writes (``web0`` tied low, full mask),
and port 1 only for reads. The macros register their inputs on the rising
edge and drive read data after the falling edge. The typical model gives
0.34 to 0.48 ns from the falling edge to ``dout1`` for the 32x256 macro and
0.38 to 0.53 ns for the 32x512. A core-side push buffer read therefore has
6 ns from the falling edge to its capture register, less the derated macro
delay and the uncertainty. A target-side pull buffer read has the 18 ns from
the falling edge of ``clk_half`` (42 ns on ``clk_qtr``) to the next rising edge.
The minimum period (1.8 and 2.0 ns) and minimum pulse width (0.9 and 1.0 ns)
are far inside the 6 ns high phase of the divided clocks.

A read and a write of one address are never issued on one edge, because each
read side only reads words whose write completed one core cycle earlier.

The macros have typical Liberty only. Every figure that involves them is an
estimate, and sign-off derates them by 10%. Their address and mask pins carry
a 0.04 ns slew limit that no cell of the library meets. It is listed as a
macro pin exception with that reason.


Clocks
------

================  ========================================  =========  ===============================================
Clock             Source                                    Period     Sinks
================  ========================================  =========  ===============================================
clk_core          port ``clk_core``, southwest corner       12.0 ns    core logic, pull buffer port 0, push buffer port 1
clk_half          clock gate in cbus_clkgen                 24.0 ns    targets 0 to 2 and their macro ports
clk_qtr           clock gate in cbus_clkgen                 48.0 ns    target 3 and its macro ports
clk_ring          port ``clk_ring``, west edge              50.0 ns    ring node
scan_clk          port ``clk_core`` in shift mode           40.0 ns    every flop
================  ========================================  =========  ===============================================

The divided clocks are gated copies of ``clk_core`` made by
``sky130_fd_sc_hd__sdlclkp`` cells behind cbus_clkgate. They are declared as
generated clocks with ``-edges {1 2 5}`` and ``-edges {1 2 9}`` on the gate
outputs, so their high phase is 6 ns and their rising edges coincide with
rising edges of ``clk_core``. A 2-bit phase counter in the core domain makes
the registered enables ``phase_half`` and ``phase_qtr``, which are also the
block's phase outputs. The gate's latch is transparent while ``clk_core`` is
low, so an enable that is high in the core cycle that ends on edge k lets edge
k through. ``phase_half`` is high in each core cycle that ends on a rising edge
of ``clk_half``, and ``phase_qtr`` likewise for ``clk_qtr``. The per-target
strobe ``tgt_edge`` is ``phase_half`` for targets 0 to 2 and ``phase_qtr`` for
target 3.

All three synchronous clocks come from one root and the tree balances them,
so every path between the three rates is timed at one core period, with no
false path, clock group or multicycle path between them. Core-domain register
banks with an enable are clock-gated through cbus_clkgate. In the divided
domains register banks use load enables, so that no sink has two gates in
its clock path.


Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer on the clock of the domain that they clear. In
``test_mode`` each cbus_rstsync passes its raw input, so that the reset pins
control the flops during scan.

===========================  ============  =====================  ==============================================================
Synchronizer                 Input         Clock                  Output and use
===========================  ============  =====================  ==============================================================
cbus_rstsync, core           rst_core_n    clk_core               ``core_rst_n``: core, half and quarter flops, phase counter, and the csr as a synchronous clear
cbus_rstsync, ring           rst_ring_n    ring clock             ``ring_rst_n``: ring node
cbus_sync, responder clear   rst_ring_n    clk_core               ``resp_clear_n``: the responder, as a synchronous clear
cbus_sync, core state        core_rst_n    clk_core               ``core_up``: the responder's view of the core
===========================  ============  =====================  ==============================================================

The half and quarter domains have no reset of their own, since their clocks
derive from ``clk_core``. One synchronizer on ``clk_core`` releases the core,
half and quarter flops at the same edge R, and the release reaches the divided
flops as a timed recovery path to edge R + 2. With a synchronizer per domain,
``clk_qtr`` would restart some cycles after the release and its own
synchronizer would free the quarter domain later still, so a hash read posted
in the first cycle after reset would be dispatched into a command register
still held in reset and leave an index FIFO entry behind.

While ``core_rst_n`` is low the phase counter, both phase outputs and the
register ``open`` are 0, so the divided clocks stay low. No divided rising
edge follows the assertion, except one on whose enable the gate's latch had
already closed, and a high phase that has begun completes. The counter runs
from edge R:

============  ===========  ==========  ====  ==========================================
Core cycle n  phase_half   phase_qtr   open  Rising edge at the end of the cycle
============  ===========  ==========  ====  ==========================================
0             0            0           0     clk_core
1             1            1           0     clk_core, clk_half, clk_qtr (edge R + 2)
2             0            0           1     clk_core
3             1            0           1     clk_core, clk_half
4             0            0           1     clk_core
5             1            1           1     clk_core, clk_half, clk_qtr
============  ===========  ==========  ====  ==========================================

Core cycle n runs from edge R + n to R + n + 1, and from cycle 2 on the
pattern repeats every four cycles. ``open`` rises at the first edge of
``clk_qtr`` and lets ``cmd_ready`` rise from edge R + 3, so no command reaches
a target that is still in reset.

The configuration and counter registers are cleared synchronously while
``core_rst_n`` is low, with their bank gates held open, so they need no reset
pin and hold their reset values from the first or second edge after
``rst_core_n`` falls. A synchronous clear also works from a random start state
in simulation, where no edge of the reset may be seen.

A core reset alone clears all traffic and the configuration and stops the
divided clocks, while the ring node and the responder keep running. The
responder answers a request during a core reset with the acknowledge and the
error bit, so the ring never waits for the core. A read is acknowledged as
good only when ``core_up`` shows that no core reset overlapped it, because a
core reset between the register read and the ring node's copy would otherwise
send zero data with good status.

A ring reset alone clears the ring node at once, and the responder from the
second or third ``clk_core`` edge after ``rst_ring_n`` falls until the second or
third edge after it rises. The configuration, which lives in the core domain,
keeps its values. The responder is cleared synchronously so that its write
enable changes only on clock edges. An asynchronous clear could drop the
enable within a cycle of a register write, inside the setup window of the
register bank's clock gate, and leave part of the register written. The
address, data and write bit are held by the ring node in registers without
reset, so a write that a ring reset cuts is either done with the sent data or
not at all. After the release the ring node drops input bytes until
``ring_in_valid`` has been low once, so that a frame cut by the release is
discarded whole.

Minimum lengths
~~~~~~~~~~~~~~~

==========  ==========================  ==============================================================
Reset       Minimum low time            Set by
==========  ==========================  ==============================================================
rst_core_n  8 clk_core periods (96 ns)  two periods of the hash coprocessor's 48 ns clock
rst_ring_n  1 clk_ring period (50 ns)   three clk_core periods for the responder clear, rounded up
==========  ==========================  ==============================================================

The block alone needs two ``clk_core`` periods of ``rst_core_n``. The
asynchronous clear acts at once, the synchronous clear of the csr needs one
edge while ``core_rst_n`` is low, and ``core_rst_n`` stays low for at least two
edges after ``rst_core_n`` rises, which ``core_up`` samples reliably. The chip
resets the coprocessors with the same pin, and the hash unit runs on a 48 ns
clock, so the reset lasts two of its periods, 8 core periods, to let a
coprocessor that synchronizes the reset on its own clock see it at two edges.

The ring node clears asynchronously and needs no edge of ``rst_ring_n``. The
responder clear must be sampled low at least once by its synchronizer from
any start state and phase. The first stage samples a low level reliably at
the second ``clk_core`` edge after the fall, so the pulse must last two core
periods plus the sampling window. Three periods (36 ns) are taken, and one
ring period covers them. The handshake needs no more, because the responder
has dropped its acknowledge and seen the request low within four core edges
of the fall, and the ring node cannot raise a new request until five ring
edges after the rise.


Crossings
---------

==========================================  ==============================================================
Crossing                                    Scheme
==========================================  ==============================================================
ring node to core registers                 four-phase request and acknowledge through cbus_sync, payload held stable
``rst_core_n``, ``rst_ring_n``              reset synchronizers
``core_rst_n`` seen by the responder        cbus_sync on ``clk_core``
core, half and quarter                      synchronous, timed paths, no synchronizer
==========================================  ==============================================================

The ring node keeps a table of two entries. An entry is taken at the header
of a frame for this node and freed when that frame's status byte leaves, and
the entries are served in order. The node raises the request level with the
write bit, address and data loaded into registers without reset, which do not
change until the acknowledge has been seen. The responder sees the request
through cbus_sync and does the access in one ``clk_core`` cycle, writing the
register or loading the read value into its own data register. It does not
issue a write while ``core_up`` is low. It then waits three more cycles and
raises the acknowledge with the status, setting the error bit if ``core_up``
was low in any of the four cycles. A core reset asserted before the access
reaches ``core_up`` within three edges, so an access that overlapped a core
reset is always reported, and a read with error returns zero. The ring node
sees the acknowledge through cbus_sync, copies the read data and status and
drops the request, and the responder drops the acknowledge in the cycle after
it sees the request low.

Frame delay
~~~~~~~~~~~

The node delays every byte by D ring cycles, from the input register through
D - 1 delay stages to the output register, so that a read across the
handshake finishes before its data bytes leave. Let the header be captured at
ring edge h, with Tr = 50 ns and Tc = 12 ns. A two-stage synchronizer shows a
level change after the second destination edge following it, or the third
when the first edge falls in its sampling window. The delays of the request
and acknowledge crossings, from the launching clock pin to the synchronizer
input, are dq and da.

1. A read's entry is ready at edge h + 2, after its address byte, and its
   request rises at h + 3. A write's entry is ready at h + 6 and its request
   rises at h + 7.
2. From a request rising at ring edge a, the responder sees it after at most
   three core edges, accesses at the fourth and raises the acknowledge at the
   seventh, by a + dq + 7 Tc = a + 84 ns + dq. With dq + da below 16 ns the
   acknowledge reaches the ring side before edge a + 2. Counting that edge as
   lost, the ring side sees it after a + 4 and captures the response at
   a + 5, where the request falls.
3. The responder sees the request low after at most three core edges and drops
   the acknowledge at the fourth, by a + 5 + 48 ns + dq + da, which can pass
   edge a + 6. Counting the next ring edge as lost, the ring side sees the
   acknowledge low after a + 9 and can raise the next request at a + 10.
4. Byte 2 of a frame is loaded into the output register at edge h + 2 + D
   from its table entry, so the response must be captured by h + 1 + D and
   the request must rise by h + D - 4.
5. A lone read needs D >= 7. A read whose header follows a write's by 7
   cycles raises its request 10 cycles after the write's, at its own h + 10,
   so it needs D >= 14. D is 14.
6. With D = 14 an entry is free again 20 cycles after its header, so with two
   entries every served frame has the frame two ahead of it at least 20
   cycles earlier. By induction every served frame raises its request by
   h + 10. Either its own entry is ready (h + 3 or h + 7), or the previous
   request rose by h - 7 + 10 and this one rises 10 cycles later, or the
   previous one was itself late, and then the frame two ahead rose by
   h - 20 + 10 and this one by h - 20 + 30 = h + 10.

The bound dq + da < 16 ns holds with 3.5 ns of clock tree difference on each
crossing when the request and acknowledge datapaths are held to 4.0 ns. The
functional mode's constraints hold both datapaths to that limit in every
grade, and timing-driven placement then keeps the responder and its request
synchronizer beside the ring node's request register and acknowledge
synchronizer, within 70 um in every layout (run record of ECO 2).
``make ring_bounds`` reports both crossings of a layout with the clock
differences and fails where a datapath exceeds 4.0 ns, a difference exceeds
3.5 ns or the sum reaches 16 ns.

==============================================================  ===============  ==============================================
Path                                                            Limit            Reason
==============================================================  ===============  ==============================================
ring node request register to the request synchronizer          4.0 ns, data     dq + da below 16 ns
responder acknowledge register to the acknowledge synchronizer  4.0 ns, data     dq + da below 16 ns
request fields to every ``clk_core`` register and gate enable   12.0 ns, data    sampled two or more core edges after the request is seen
responder read data and status to the ring node's table         12.0 ns, data    captured two or more ring edges after the acknowledge
``rst_ring_n`` to the responder clear synchronizer              asynchronous     synchronizer
==============================================================  ===============  ==============================================


Register ring
-------------

The frame format, the register map and the event counters are given in the
Interface document, section Register ring. Each register access reads or
writes one whole 32-bit register in one ``clk_core`` cycle, so a write loads
all 32 bits or none. PARAM follows ``cbus_pkg`` and changes with ``CQ_DEPTH``.

Release 1.1
~~~~~~~~~~~

Release 1.1 is release 1.0 with one functional change, ECO 1, made in metal
only. It changes two things, and every other register keeps the reset value
and behaviour of release 1.0.

=============  ==========================================  ==========================================
Register       Release 1.1                                 Release 1.0
=============  ==========================================  ==========================================
CTRL bit 0     0 after a core reset                        1 after a core reset
0x05           REV, read-only, 0x01 in bits 7:0            no register
=============  ==========================================  ==========================================

With CTRL bit 0 clear after reset, the event counters stand still until the
ring master sets it. REV reads 0 in bits 31:8 and answers writes and failed
reads as every other read-only register does. In the layout each of REV
bits 7:0 is a spare a21o that ORs the decoded select, ANDed with a tie output
of its spare group, into its bit of the read data. A later metal-only
change sets a bit by moving that input from the LO to the HI output.

The RTL of release 1.0 stays frozen. The change is a patch that ``make
eco1_sources`` applies to a copy of the sources, and ``make eco1_synth``
synthesizes the copy as the reference of the changed netlist. The layout
change starts from the base layout and uses its spare cells (section Spare
cells), so no cell is added, removed, moved or resized.


Protocol models
---------------

The credits, queue order, pull and push matching and the core reset are
model-checked in Murphi, in a message-level model of the whole fabric and a
cycle-level model of the arbiter and its credits. The Protocol models
document gives their sizes, results and what they leave out. The rules that
they decided are part of this specification and of the Interface document:
pull data moves only from the engine of the oldest outstanding burst, engines
drop their taken pull requests and posted commands at a core reset, bursts
may complete in any order, the fairness mask counts every requester of a
target, the queue and the pull list take a double grant bus 0 first, and a
coprocessor may return a command credit at any time after it has taken the
command. Each counterexample of the models is a case of the testbench.


Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``func``, ``test_mode`` and
``scan_en`` are 0. In ``shift``, ``test_mode`` is 1, the ring domain is
clocked from ``clk_core`` through cbus_clkmux, every cbus_rstsync passes its
raw reset input, and all flops are clocked by ``scan_clk`` at 40 ns. With
``scan_en`` at 1 the chains shift and every clock gate is open through its SCE
pin. With ``scan_en`` at 0 each flop captures its functional input, so the
paths between the ring and the core flops, which are asynchronous crossings in
``func``, are paths of one clock in a capture cycle. The shift constraints
leave ``scan_en`` free, so that shift and capture paths are both timed, and
the layout flow repairs and checks both modes at both corners. There are 16
scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. They are declared in
the RTL with the outputs tied low until the chains are stitched after
placement, by location. The ring-domain flops form a chain of their own. The
macros are not part of any chain.


Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.6 times as wide as it is tall, at 46%
utilization. Utilization is the area of standard cells, taps included, and
macros over the core area, measured at global placement. The instance count
excludes taps, fill and decap.

==================================================  ==============
Item                                                Area
==================================================  ==============
four 32x512 macros, 4 x 683.1 x 416.5 um            1.138 mm2
four 32x256 macros, 4 x 479.8 x 397.5 um            0.763 mm2
standard cells, about 34,000 instances              0.44 mm2
taps                                                0.05 mm2
**Total**                                           **2.391 mm2**
==================================================  ==============

At 46% the core is 2.391 / 0.46 = 5.20 mm2. With a width of 1.6 times the
height, the height is the square root of 5.20 / 1.6, 1.80 mm, and the width
2.88 mm, so the core is near 2,880 x 1,800 um. These figures rest on the
planned cell area. At ``CQ_DEPTH`` 24 the queues add about 0.089 mm2, which
would give 49% in this outline.

The floorplan script derives the outline from the synthesized netlist. Every
flop is counted as its scan twin, and taps take a measured 1.68% of the free
row area, so the core area is (cells + macros - 0.0168 x macro area with its
keep-out) / (0.46 - 0.0168). With 10 um between die and core on each side, the
die follows from (1.6 H - 20)(H - 20) = core area.

====================================  ============================
Item, at ``CQ_DEPTH`` 12              Value
====================================  ============================
standard cells with scan twins        346,773 um2
macros                                1.901 mm2
core, snapped to rows and sites       2,833.14 x 1,759.84 um, 4,985,873 um2
die                                   2,853.48 x 1,783.425 um, 5,088,967 um2
utilization at global placement       46.09%
====================================  ============================

The outline was frozen with the RTL at these figures. The floorplan script still derives the
outline from the netlist and prints it, but builds the frozen die (``frozen_die`` in
``flow/settings.tcl``), and the floorplan check fails on any other.

Regions
~~~~~~~

Commands enter from the engines on the north edge and leave to the
coprocessors on the south edge, so the macros sit in two rows along the south
and the logic fills the north band.

=====================  ==============  =============================================================
Region                 Height, width   Content
=====================  ==============  =============================================================
south band             60 um           coprocessor port registers of each target, below its macros
row A                  416.5 um        qdr0 in the west, qdr1 in the east
channel                100 um          cbus_tgt core-side logic and the push buffer capture registers of row A
row B                  416.5 um        dram in the west, hash in the east, in the same columns as row A
north band             about 800 um    ports, arbiter, buses, queues in target order west to east, pull engine, push arbiter, csr
west margin            140 um          clock trunk, ring node, routes of dram to the south edge
east margin            140 um          routes of hash to the south edge
middle column          120 um or more  routes between the two pairs of each row
=====================  ==============  =============================================================

Each target has its pull buffer and push buffer side by side, 40 um apart. The
east pair mirrors the west one, so the pull buffers stand at the outer edges
and the push buffers face each other across the middle column. The heights add
up to 60 + 416.5 + 100 + 416.5 = 993 um below the north band, which leaves
about 800 um of the 1,800 um for it. Across, a pair takes 683.1 + 40 + 479.8 =
1,203 um, so two pairs and the two 140 um margins take 2,686 um, and the
middle column gets the rest of the core width, about 170 um. Every channel is
wider than 14 um so that its rows get taps, and each macro is moved up by
routing pitches until its top edge lies just above a global routing grid line,
which avoids overflow along the macro edges.

Each port of a macro has most of its pins on one face, but a few lie on the
side faces and near a corner of the other face (``addr1[1:3]`` and ``csb1`` on
the east face of the 32x256 macro, ``addr1[4:7]`` on its south face, and the
like on the 32x512). The 40 um gap between a target's two macros leaves room
for those pins and the drivers that their slew limit needs beside the other
macro's port 0 pins. Macros are placed by script against the core edges and
channels and found by their master names.

Pins
~~~~

Engine e's command and pull data pins take the e-th eighth of the north edge
from the west, leaving a 240 um stretch at the middle for the pull request,
push bus and ready pins. The coprocessor pins are on the south edge, each
target's below its own macros, and row B's targets reach it through the outer
margins. The phase outputs sit at the middle of the south edge. ``clk_core``,
``rst_core_n``, ``test_mode`` and ``scan_en`` are on the west edge within 40 um
of the southwest corner, the scan pins along the macro rows, and the ring pins,
``clk_ring`` and ``rst_ring_n`` just above row B. Pins use met2 on the north and
south edges and met3 on the west edge. The north edge holds about 934 pins and
the south edge about 492.

Power
~~~~~

Signals route on met1 to met4. The grid has met1 rails, met4 straps, and met5
straps that carry the chip's supplies and hold the block's power pins. Each
macro's met4 ring is joined from met5. Static IR drop is held to 3% per rail
with 5 mW per macro.


Spare cells
-----------

Spare gates are placed among the logic so that a functional change after
sign-off can be made in metal only. They stand in groups beside the logic
that they serve, so that the wires of a change stay short. Each group has one
conb_1 tie cell. Its LO output drives every input of every spare in the
group, the diode pins included, and its HI output is left open, as are the
outputs of the spares. A change moves an input from the LO net to logic or to
the HI output. The spares contain no flop, so they join no scan chain and no
clock tree. Every spare, its tie cell and the tie net are marked
do-not-touch, so that no later repair resizes, buffers or removes them.

Contents
~~~~~~~~

The logic gates have drive strength 2, so that a spare can drive the wire
from its group to the logic that it joins. buf_4 and buf_8 take a fan-out or
a long wire. A general group holds the kinds of a register group, fewer of
most and no and4.

=========  ==============  =============
Cell       Register group  General group
=========  ==============  =============
a21o_2     6               2
and2_2     4               2
or2_2      2               1
nand2_2    2               2
nor2_2     2               2
nor4_2     1               1
and4_2     1               0
inv_2      2               2
mux2_2     2               1
xor2_2     1               1
buf_4      1               1
buf_8      1               1
diode_2    2               2
conb_1     1 (tie)         1 (tie)
=========  ==============  =============

=============  ===============  ======  ===========
Group kind     Gates per group  Groups  Total gates
=============  ===============  ======  ===========
register       27               3       81
general        18               15      270
**All**                         **18**  **351**
=============  ===============  ======  ===========

With the 18 tie cells the spares take about 2,800 um2, 0.8% of the cell area.
They are placed after global placement and are not part of the utilization
in the Outline section.

Sizing
~~~~~~

The register groups are sized from ECO 1 (section Release 1.1), which takes
the following gates of the netlist near the csr and the ring responder.

=================================================  ===============================  =====
Part of ECO 1                                      Cells                            Gates
=================================================  ===============================  =====
decode of 0x05, qualified as the other reads       nor4, nor2, and4, inv, and2      5
REV bits 7:0, second input on a tie output         one a21o per bit                 8
no-register status                                 nand2, and2                      2
CTRL bit 0 reset value                             inv, two or2                     3
decoded select fanned out to the eight bits        buf_4                            1
**Total**                                                                           **19**
=================================================  ===============================  =====

The CTRL input comes from an o21ai_0, too weak to drive a wire to a spare, so
its two inputs that set it low are forced high during reset instead of one
and2 gating its output. REV bit 0 also takes the HI output of one tie cell.
The three register groups hold 81 gates, about four times that, to leave
room for a few more register fixes of the usual kinds beside it. A changed
reset value takes an and2 or an or2, a gated enable a mux2 and an and2, and a
changed compare an xor2 and a nor4 or an and4. Buffers and antenna diodes are
in every group, because a timing or antenna fix after a metal-only change can
use only spares and metal.

Placement
~~~~~~~~~

The groups are placed after the electrical repair of detailed placement and
before legalization (``flow/spares.tcl``, with its settings in
``flow/settings.tcl``), so that the repair never ties or buffers their
inputs, and legalization gives them free sites among the logic. A group is
laid out around its anchor in rows of up to eight cells with the tie cell in
the middle, and legalization moves each cell to the nearest legal site.

A register group is anchored at the median position of the registers of its
unit, the csr, the ring responder or the ring node, since a change of a
register's reset value, decode or read falls there. Ten general groups are
anchored in the same way at the command ports (ports 0 to 2, port 3, port 4
and ports 5 to 7), the arbiter, the command buses and each command queue. The
rest of the core is covered from a grid of 350 um pitch. A grid point gets a
general group where it lies outside every macro and its 20 um margin, at
least 50 placed cells stand in the nine 60 um bins around it, and no other
group lies within 175 um in both x and y. The group goes to the placed cell
nearest the point. In the base layout the grid adds five groups along the
channel between the two macro rows, among the core-side target logic and the
push buffer capture registers. The placement report of the spares
(``reports/6_place_detail.spares.txt``) gives each group's anchor.

============  ========  ==================  =====  =======================
Group         Kind      Anchor x, y (um)    Gates  Cells matched or near
============  ========  ==================  =====  =======================
csr           register  772.1, 1,396.7      27     566
ring_resp     register  788.7, 1,260.7      27     41
ring_node     register  734.9, 1,184.6      27     294
ports_west    general   832.8, 1,736.7      18     201
port_3        general   1,152.1, 1,712.2    18     67
port_4        general   1,627.2, 1,750.3    18     67
ports_east    general   1,988.8, 1,742.2    18     201
arbiter       general   1,280.0, 1,649.7    18     91
bus           general   1,319.5, 1,676.9    18     138
queue_0       general   1,120.3, 1,464.7    18     821
queue_1       general   1,398.9, 1,198.2    18     821
queue_2       general   1,144.2, 1,168.2    18     821
queue_3       general   1,594.6, 1,198.2    18     821
grid_0        general   152.5, 534.5        18     60
grid_1        general   885.3, 534.5        18     90
grid_2        general   1,217.6, 580.7      18     69
grid_3        general   1,928.1, 526.3      18     195
grid_4        general   2,639.2, 534.5      18     66
============  ========  ==================  =====  =======================

For an anchored group the last column counts the registers and bank clock
gates of its units, and for a grid group the placed cells in the nine bins.


Clock tree
----------

The clock enters at the southwest corner, and the engine registers line the
north edge 1.8 mm away, with the farthest sink about 4.7 mm away in Manhattan
distance. The divider gates of cbus_clkgen sit at the root beside the pin.
The upper levels of all three synchronous trees are drawn by the flow
(``flow/clock_taps.tcl``), and the tree builder builds only the leaves.

Each clock's sinks are grouped by 400 um square region and by kind. Flops,
latches and macro clock pins form direct groups. Bank clock gates form gated
groups, split in order of x into groups of at most 12 gates. Every group gets a
tap at its centre, a clkinv_16 or a clkbuf_16, whichever keeps the root's
polarity. From the clock's root (an inverter beside the pin for ``clk_core``,
the divider gate for ``clk_half`` and ``clk_qtr``), each row of taps has a
line of its own: clkinv_16 repeaters every 900 um up the west margin on met3
and met4, then east along the row. Every row repeater also drives local
inverters, each of which drives at most three taps within 450 um, so that no
repeater carries more than its next wire and a few inputs. The tree builder
then builds the leaves below each direct tap and below each bank gate. A bank
gate is driven straight from its tap, because the tree builder would put two
inverters in front of it. Before the taps are built, every bank gate moves to
the middle of the box of the registers that it clocks. A gate whose registers
spread over more than 600 um (the pull engine's bus gate, whose 41 registers
lie in three clusters up to 1.2 mm apart) has the longest tree below it, so it
gets a group of its own, and where that group's tap would be a buffer the gate
hangs directly on its local inverter.

Once the leaves are built, the latest sink below each direct tap and below
each bank gate is timed at the slow corner, and delay cells are put at the
input of every tap or gate that is more than 0.1 ns ahead of the latest one
(``flow/clock_pads.tcl``). Gates are padded one by one, because the trees below
the gates of one tap differ by up to three levels. In the low-power layout a
gate's pads go behind the gate instead, at its output. This balances the three
clocks and the gated branches against each other, so the domains that
exchange data arrive together, and no sink is padded beyond the latest one.

The ring clock mux has a tap of its own on the ``clk_core`` lines. Its
``clk_core`` input serves only the shift mode, where the ring tree follows the
mux, so the tap is padded by the ring flops' shift-mode arrival through the
mux and the tree below it, and not by its own. That puts the ring flops in
step with the core flops that they capture from in a capture cycle (0.115 ns
apart on the final layout), without putting them a whole tree behind.

At the slow corner a clkinv_16 driving 900 um of met3 (0.19 pF) and one
inverter takes about 0.25 ns, so the latest sink, a bank-gated register in the
north band about 2.8 mm from the pin, is reached as follows:

=============================================  ==========
Part                                           Delay
=============================================  ==========
pin and root inverter                          0.3 ns
line up the margin and along the row           1.5 ns
local inverter and tap                         0.4 ns
bank gate                                      0.45 ns
leaf tree below the gate                       0.3 ns
wire to the farthest gates and leaves          0.4 ns
**Sum, with the 5% derate**                    **3.4 ns**
=============================================  ==========

The limit is 3.5 ns from the clock pin to every flop and macro clock pin,
divided clocks included. No sink has more than one gate in its path, since
divided-domain banks use load enables. Skew must stay under 0.6 ns within each
domain and between core and divided sinks that capture on a shared edge, and
the skew report covers every crossing path. The flow's clock report
(``flow/clock_report.tcl``) measures both on the routed layout with extracted
parasitics, one corner a session, in both modes. It pairs every register with
each register in the fan-in of its data inputs. In ``shift`` every sink is
clocked by ``scan_clk`` from the ``clk_core`` pin, the ring domain through the
ring clock mux, and the report adds the capture pairs between the ring and
the other domains. ``make signoff`` fails when a latency or a pair's skew is
over its limit in either mode at either corner.


Timing budgets
--------------

=====================================================  ======================================================
Path                                                   Budget at ss, 12 ns
=====================================================  ======================================================
engine input pin to its capture register               12 - 5.4 - 0.36 = 6.24 ns, less setup and skew
register to ``cmd_ready`` and pull outputs             6.24 ns
register to push and phase outputs                     12 - 6.0 - 0.36 = 5.64 ns
valid and ready inputs to enables and clock gates      6.24 ns, less setup
registered requests to registered grants               one cycle, with scan flop, 5% derate and 0.36 ns uncertainty
grant to bus register across the block                 one cycle
push buffer ``dout1`` to capture register              6 ns from the falling edge, less the derated macro delay
coprocessor pin to register                            24 - 9.6 - 0.36 = 14.0 ns (half), 48 - 19.2 - 0.36 = 28.4 ns (quarter)
register to coprocessor pin                            the same
ring pin to register                                   50 - 20 - 0.36 = 29.6 ns
reset pins to their synchronizers                      12 ns, ignoring clock latency
scan pins in shift mode                                40 - 20 - 0.36 = 19.64 ns
=====================================================  ======================================================

Logic between registers is kept to about 8 ns of cells at the slow corner,
where a full adder or a 4:1 mux costs about 1.2 ns. At placement the worst
setup slack at the slow corner, with scan flops, clock gates, OCV and
uncertainty included, must be within 5% of the period (-0.6 ns) before the
flow goes further. Hold is met with 50 ps uncertainty at the fast corner.


Speed grades
------------

The block is built in two speed grades from one design. The base grade runs
``clk_core`` at 12.0 ns (83.3 MHz), and the figures in the other sections of
this document belong to it. Grade 91 lays out the function of release 1.1
again with ``clk_core`` at 11.0 ns (90.9 MHz). It keeps the outline, the pins
(positions, layers and order), the macro placement and the power grid of the
base grade, so the chip floorplan takes either grade, and it has a synthesis
and a layout of its own. A path of grade 91 that could be met only by moving a
pin is listed as a miss of the grade, and the pin stays where it is.

Selecting a grade
~~~~~~~~~~~~~~~~~

The core period is the variable ``CORE_PERIOD`` of the functional constraints
(``constraints/cbus_func.sdc``), in ns, and is 12.0 when it is unset. The
constraints derive ``clk_half``, ``clk_qtr``, the coprocessor budgets and the
one-period bounds from it. Synthesis, the layout flow, the hand-off views and
sign-off all pass the same variable, so every step of a grade is timed at one
period. The shift mode's constraints have no such variable, since the scan
clock does not change with the grade. Grade 91 is signed off with
``signoff/cbus_grade91.toml``, and ``grade/grade91.mk`` builds it in
``build/grade91/`` from the copy of the sources that ECO 1's patch makes.

Targets
~~~~~~~

A port budget is given as the delay outside the block and then the block's
share inside it, as derived in the next section.

==============================================  =========================  =========================
Target                                          Base grade                 Grade 91
==============================================  =========================  =========================
``clk_core`` period                             12.0 ns (83.3 MHz)         11.0 ns (90.9 MHz)
``clk_half`` period                             24.0 ns                    22.0 ns
``clk_qtr`` period                              48.0 ns                    44.0 ns
``clk_ring`` period                             50.0 ns                    50.0 ns
``scan_clk`` period in ``shift``                40.0 ns                    40.0 ns
uncertainty, setup and hold                     0.36 ns and 50 ps          0.36 ns and 50 ps
derate, cells and macros                        5% and 10%                 5% and 10%
engine command and pull ports                   5.4 and 6.24 ns            5.4 and 5.24 ns
push outputs                                    6.0 and 5.64 ns            6.0 and 4.64 ns
phase outputs, scan ports in ``func``           6.0 and 5.64 ns            6.0 and 4.64 ns
half-rate coprocessor ports                     9.6 and 14.0 ns            8.8 and 12.84 ns
hash ports                                      19.2 and 28.4 ns           17.6 and 26.04 ns
ring ports                                      20 and 29.6 ns             20 and 29.6 ns
every port in ``shift``                         20 and 19.64 ns            20 and 19.64 ns
reset pins, maximum delay                       12.0 ns                    11.0 ns
ring crossings, maximum delay                   12.0 ns                    11.0 ns
``rst_core_n`` minimum low time                 96 ns                      88 ns
insertion delay, both modes and corners         3.5 ns                     3.5 ns
skew, both modes and corners                    0.6 ns                     0.6 ns
worst setup slack at placement                  -0.6 ns                    -0.55 ns
utilization at global placement                 45.5% to 46.5%             45.5% to 46.5%
commands and pushed words per core cycle        1.75 each, at least        1.75 each, at least
half-rate command latency                       7 core cycles, at most     7 core cycles, at most
==============================================  =========================  =========================

The engine side of the engine command, pull and push paths does not get
faster with the core clock of the block. Those ports therefore keep 5.4 ns and
6.0 ns outside, and the share inside shrinks by the whole 1.0 ns. The
coprocessor ports keep 40% of their own period, and the ring ports keep 20 ns
of the ring clock, which is the same in both grades. Every bound derived from
the core period moves with it, as the bound of one core period on the reset
pins and the ring crossings does.

Two kinds of bound are not shares of the core period and stay as they are.
The phase outputs, and the scan ports in ``func``, take the push buses' split
of 6.0 ns outside. In ``shift`` every port gets half of the 40 ns scan period
that the tester sets. Hold must be met with 50 ps uncertainty at the fast
corner in both grades.

Throughput and latency are counted in core cycles, so their goals do not
change. The half-rate command latency of 7 core cycles is 77 ns in grade 91.
The placement gate is 5% of the period. The utilization band is that of the
floorplan check, and the cell area of grade 91 may grow only as far as its
upper end. From the 46.09% of the base grade that leaves about 20,000 um2
(0.41% of the 4,985,873 um2 core) for the cell area that the faster synthesis
adds. The first global placement of grade 91 (``build/grade91``, from the work
tree before commit 478cd92) gave 46.14%, about 18,000 um2 below the upper end.

Budgets at 11.0 ns
~~~~~~~~~~~~~~~~~~

=====================================================  ========================================================
Path                                                   Budget at ss, 11 ns
=====================================================  ========================================================
engine input pin to its capture register               11 - 5.4 - 0.36 = 5.24 ns, less setup and skew
register to ``cmd_ready`` and pull outputs             5.24 ns
register to push and phase outputs                     11 - 6.0 - 0.36 = 4.64 ns
scan pins in ``func``                                  11 - 6.0 - 0.36 = 4.64 ns
valid and ready inputs to enables and clock gates      5.24 ns, less setup
registered requests to registered grants               one cycle, with scan flop, 5% derate and 0.36 ns uncertainty
grant to bus register across the block                 one cycle
push buffer ``dout1`` to capture register              5.5 ns from the falling edge, less the derated macro delay
coprocessor pin to register                            22 - 8.8 - 0.36 = 12.84 ns (half), 44 - 17.6 - 0.36 = 26.04 ns (quarter)
register to coprocessor pin                            the same
ring pin to register                                   50 - 20 - 0.36 = 29.6 ns
reset pins to their synchronizers                      11 ns, ignoring clock latency
ring request fields and read data across the crossing  11 ns, ignoring clock latency
scan pins in shift mode                                40 - 20 - 0.36 = 19.64 ns
=====================================================  ========================================================

The logic between registers loses the same 1.0 ns and is kept to about 7 ns
of cells at the slow corner. The divided clocks are high for half a core
period, 5.5 ns, which is still far above the macros' minimum pulse width. A
target-side pull buffer read has 16.5 ns from the falling edge of ``clk_half``
to the next rising edge (38.5 ns on ``clk_qtr``).

With Tc = 11 ns in the steps of section Frame delay, the responder raises the
acknowledge by a + 77 ns + dq and drops it by a + 5 + 44 ns + dq + da. Both
are earlier than in the base grade, so every step reaches the same ring edge,
D stays 14, and the 4.0 ns limits on the request and acknowledge datapaths
stay.

``rst_core_n`` is held low for 8 core periods, 88 ns, which is still two
periods of the 44 ns hash clock. One ring period of ``rst_ring_n`` covers the
three core periods (33 ns) that the responder clear needs.

Spare cells and revisions
~~~~~~~~~~~~~~~~~~~~~~~~~

Grade 91 has the spare cell plan of the base grade (section Spare cells),
with the same register and general groups and the same kinds and counts of
cells in each, placed by ``flow/spares.tcl`` with the same settings. The
anchors and the grid groups follow the placement of the grade. In the first
placement of the grade (``build/grade91``, from the work tree before commit
478cd92) the grid rule gave six groups where the base grade has five, which
makes 19 groups and 369 gates.

REV reads 0x0000_0001 in grade 91 as in release 1.1. The value is part of the
synthesized read logic, since the grade is synthesized from the RTL of
release 1.1, and no spare drives it. A later metal-only change of the
grade sets another value with the spares of the register groups at the csr
and the ring responder, in the way that ECO 1 added REV to the base
(``eco/eco1_edit.tcl``). Spares decode a read of 0x05, and every read data
bit whose value changes gets a spare gate in front of its capture register.
While REV is read, that gate gives the bit a tie output of its group, HI for
1 and LO for 0, and otherwise it passes the bit's old input. An a21o serves a
bit that becomes 1, as in ECO 1, and a mux2 serves bit 0 if it becomes 0.
Such a change takes at most 14 gates, the six of the decode in ECO 1 and one
for each bit.

Layout settings of grade 91
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Grade 91 uses the base's flow settings in ``flow/settings.tcl`` (floorplan,
pins, grid, placement density, spares, scan, clock lines and pads, repair
margins and routing), read with ``CORE_PERIOD`` set to 11.0, and two settings of
its own. In the grade the pull engine's bus gate clocks 47 registers up to
1,040 um apart, from the row between the two macro rows to the north band. The
tree builder's own leaf clusters of two to seven sinks stacked five levels
below that gate, and its latest sink came 3.554 ns after the ``clk_core`` pin
at the slow corner, 0.054 ns over the limit. Every other tap is padded up to
the latest branch, so that branch sets the insertion delay of the whole tree.
``clock_leaf_clusters`` therefore gives the tree builder leaf clusters of up
to 32 sinks within 300 um in the grade, which bounds a leaf's load at about
the drive of one clkinv_16 over a 300 um span. The placement estimate of that
branch fell from 3.557 ns to 3.442 ns. The base grade keeps the builder's own
clusters.

Sign-off's extraction read one slew of the grade's second layout 9% above the
flow's, 0.776 ns against 0.71 ns on a 0.18 pF wire to a push buffer's address
pin. The grade's post-route repair therefore holds slews to 0.675 ns, 90% of
the constraints' 0.75 ns (``repair_max_slew``), and the base keeps their limit.


Low-power layout
----------------

The low-power layout is the function of release 1.1 laid out again with less
power, for the parts of the chip family that are held to a power budget. It
runs ``clk_core`` at 12.0 ns. Every other clock, port budget, uncertainty,
derate and limit in the Targets table above is the base grade's, and so are
the outline, the pins (positions, layers and order), the macro placement, the
power grid, the plan of the clock lines and the spare cell plan. The chip can
therefore take either layout in the same floorplan. The layout differs from
the base grade only in the following points, for the reasons given below.

=================================================  ===========================  ===========================
Item                                               Base grade                   Low-power layout
=================================================  ===========================  ===========================
clock of a macro port                              ``clk_core`` or the target   ``clk_core``, gated by the
                                                   clock                        port's access
clock gates in a macro clock path                  one on a divided clock,      one
                                                   none on ``clk_core``
core-domain reset flops behind a bank gate         60                           542
pull bus registers                                 one set of 41 for all        one set per target
                                                   targets
clock pads of a gated branch                       in front of the gate         behind the gate
power on the workload, typical corner              97.6 mW (ECO 1)              80.0 mW, at most
setup slack that power recovery may spend, ss      no power recovery            down to +0.30 ns
slew limit of the post-route repair                0.75 ns                      0.675 ns
=================================================  ===========================  ===========================

Function and identification
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout is synthesized from a copy of the sources to which ECO 1's patch
and then ``lp/lp.patch`` are applied (``build/lp/src``). The second patch adds
the macro port clock gates and the register bank gates, and copies the pull
bus registers per target. It changes no logic that software can see.
ID, PARAM and REV read the same as in the base grade, with REV at 0x0000_0001,
and every register, latency and throughput figure is the same cycle for
cycle. Software therefore cannot tell the layouts apart from the block. Only
the power differs, which software has no need to know, and the chip
identifies the part by its own means outside this block. REV is part of the
synthesized read logic, and a later metal-only change sets another value in
the way described for grade 91 (section Spare cells and revisions).

Macro port clock gates
~~~~~~~~~~~~~~~~~~~~~~

Each of the 16 macro clock pins is driven by a separate cbus_clkgate
(``sky130_fd_sc_hd__sdlclkp_4``, with the test enable on ``scan_en``) in the
SRAM wrapper, clocked from ``clk_core``. The gate is enabled when the port's
chip select is active and, for a port on a divided clock, the core cycle ends
on an edge of that clock (``tgt_edge``). An idle port therefore sees no edge.
The chip selects stay connected as in release 1.1 (``csb0`` is ``~wr_en``,
``csb1`` is ``~rd_en``). The gate's latch is transparent while ``clk_core``
is low and holds through the high phase. The enable sampled at a rising edge
is thus the value of the chip select at that edge, and a port is clocked on
exactly the edges on which release 1.1 selected it.

The gates of target t lie in ``g_target[t].u_tgt``, with t = 0 to 2 on
``clk_half`` and t = 3 on ``clk_qtr``, which gives the following four gates
per target.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 20 26

   * - Gate
     - Drives
     - Clock at the pin
     - Enable
     - Registers behind the enable
   * - ``u_pull_buffer.u_wr_gate``
     - pull buffer ``clk0``, write
     - clk_core
     - ``pbuf_wr_en[t]``
     - pull engine (``u_pull.pbuf_wr_en``), clk_core
   * - ``u_pull_buffer.u_rd_gate``
     - pull buffer ``clk1``, read
     - clk_core, edges of clk_half or clk_qtr
     - ``tgt_edge[t] & pbuf_rd_en``
     - divider phase register (``phase_half`` or ``phase_qtr``) and
       ``pbuf_wr_done`` of the pull engine, clk_core. ``length_wr_ptr``,
       ``length_rd_ptr``, ``read_ptr`` and ``credit`` of cbus_tgt_write,
       target clock
   * - ``u_push_buffer.u_wr_gate``
     - push buffer ``clk0``, write
     - clk_core, edges of clk_half or clk_qtr
     - ``tgt_edge[t] & push_in_valid``
     - divider phase register, clk_core. Capture register of ``T_push_valid``,
       target clock
   * - ``u_push_buffer.u_rd_gate``
     - push buffer ``clk1``, read
     - clk_core
     - ``buffer_rd_en``
     - ``read_ptr``, ``skid_count`` and ``issued`` of cbus_tgt_read,
       clk_core. ``written``, target clock

``pbuf_rd_en`` is the issue term of cbus_tgt_write, and ``buffer_rd_en`` is
``(written != read_ptr) & (skid_count + issued < 3)``. Every enable is timed
into its gate's latch in one core period, because the gate is clocked by
``clk_core``. For the registers on a target clock this is tighter than the
two or four core periods that they really have, and no multicycle path is
declared to relax it. No engine or coprocessor input reaches an enable without
passing a register, so the gates add no path from a port.

No clock path may pass more than one gate (section Clock tree). In
release 1.1 the eight ports on ``clk_half`` and ``clk_qtr`` passed the divider
gate. In the low-power layout each of them has a gate on ``clk_core``
instead, whose enable joins the divider's phase term and the port's access.
A macro clock path therefore still passes one gate. The functional
constraints leave ``clk_core`` on the outputs of all sixteen gates, so the
timer times every path to and from a port on a divided clock against the
core period, half or a quarter of the period that it has. That is safe, and
every such path meets it. The gates pass only edges of ``clk_half`` or
``clk_qtr``, which the timer does not know, and no clock beyond the locked
ones is made. Declaring the eight gates' outputs as further source pins of
``clk_half`` and ``clk_qtr`` was tried first and given up, because the
hand-off timing model of that layout then differed from the block by up to
61 ps on the divided ports (review row R32).

A macro registers its inputs only on a rising edge at its clock pin. The read
data that it drives after the falling edge stays on ``dout1`` until the next
enabled edge, while the macro's simulation view makes it unknown 1 ns after
every rising edge. The design reads ``dout1`` only in the cycle after a read,
as in release 1.1, and the longer hold changes nothing that it uses.

In ``shift``, ``scan_en`` opens the macro gates as it opens the other clock
gates, and each port is clocked on every ``scan_clk`` edge with the same chip
select as in release 1.1. In a capture cycle ``scan_en`` is low and the gates
follow their enables.

Register bank gates
~~~~~~~~~~~~~~~~~~~

The core domain's reset flops that hold in most cycles of the workload are
clocked through a cbus_clkgate per bank, named ``u_<bank>_bank``. A bank is a
slice with one load condition, so a register with a slice per target has a
gate per target. The enable of each gate is the bank's whole load condition:
every term that can give any of its registers a new value, including clears,
wraps and returned credits. Where a register follows another register or a
compare, as the room flags follow the free count, the enable also holds the
term that finds them apart. A register therefore takes exactly the values
that it takes in release 1.1, in every cycle and from any state. The reset
stays asynchronous and acts with the clock stopped, and ``scan_en`` opens the
gates in shift mode as it opens every other gate.

.. list-table::
   :header-rows: 1
   :widths: 18 26 8 22 26

   * - Unit
     - Registers
     - Flops
     - Gate
     - Enable
   * - cbus_cmd_queue, per target
     - ``write_ptr``
     - 12
     - ``u_write_ptr_bank``
     - a write from bus 0 or bus 1
   * - cbus_cmd_queue, per target
     - ``read_ptr``
     - 12
     - ``u_read_ptr_bank``
     - ``pop``
   * - cbus_tgt_read, per target
     - ``index_wr_ptr``
     - 5
     - ``u_index_wr_bank``
     - ``dispatch_read``
   * - cbus_tgt_read, per target
     - ``index_rd_ptr``
     - 5
     - ``u_index_rd_bank``
     - ``idx_pop``
   * - cbus_tgt_read, per target
     - ``read_ptr``
     - 9
     - ``u_read_ptr_bank``
     - ``buffer_rd_en``
   * - cbus_tgt_read, per target
     - ``space``
     - 9
     - ``u_space_bank``
     - ``reserve`` not zero, or ``pop_q``
   * - cbus_tgt_read, per target
     - ``skid_wr``
     - 3
     - ``u_skid_wr_bank``
     - ``issued``
   * - cbus_tgt_read, per target
     - ``skid_rd``
     - 3
     - ``u_skid_rd_bank``
     - ``word_pop``
   * - cbus_cmd_arb
     - ``pull_credit``, ``pull_ge1``, ``pull_ge2``
     - 7
     - ``u_pull_credit_bank``
     - a write request or ``pull_issue``
   * - cbus_cmd_arb, per target
     - ``mask[t]``
     - 8
     - ``g_mask[t].u_mask_bank``
     - the mask is set, or two requesters of the target meet
   * - cbus_pull_engine
     - ``list_wr_ptr``, ``list_rd_ptr``
     - 10
     - ``u_list_ptr_bank``
     - a write from either bus, or ``issue``
   * - cbus_pull_engine, per target
     - ``free[t]``, ``free_ge16[t]``, ``free_ge32[t]``
     - 12
     - ``g_room[t].u_room_bank``
     - ``released``, an issue pending for the target, or a flag that
       disagrees with ``free[t]``
   * - cbus_pull_engine, per target
     - ``seen_rd_ptr[t]``
     - 10
     - ``g_room[t].u_seen_bank``
     - the target's read pointer differs from ``seen_rd_ptr[t]``
   * - cbus_pull_engine
     - ``skid_count``, ``skid_wr``, ``skid_rd``, ``pull_req_valid``
     - 12
     - ``u_skid_ptr_bank``
     - ``issue``, ``request_move``, or a request taken by its engine
   * - cbus_pull_engine
     - ``out_wr_ptr``, ``out_rd_ptr``, ``word_num``, ``accept_target``,
       ``accept_engine``
     - 17
     - ``u_out_ptr_bank``
     - ``issue`` or ``accept``
   * - cbus_pull_engine, per target
     - ``pbuf_wr_en[t]``, ``written[t]``, ``pbuf_wr_done`` slice
     - 21
     - ``g_bus[t].u_written_bank``
     - a word for the target, ``pbuf_wr_en[t]``, or ``pbuf_wr_done`` apart
       from ``written[t]``

These are 482 of the 687 reset flops of the core domain that no gate clocked
before. The rest stay on the free clock for one of three reasons. Their load
condition is true in most cycles of the workload (the queue's ``count`` and
the read side's ``reserve``, which move on either of two events, the
arbiter's credits and grant registers, the push arbiter's ``current`` and
``remaining``). They are single flops or pairs, for which a gate costs as much
as it saves (about 3.5 uW against 3.4 to 4.5 uW of clock per flop). Or they
load on an input port through a path that the gate's earlier clock would
shorten (``pull_data_ready``). The pull engine's ``pending_target`` and
``pending_words`` follow the list head in every cycle and would need a
compare behind the list's read mux. Flops on ``clk_half``, ``clk_qtr`` and
``clk_ring``, the reset synchronizers and the divider keep their load enables.

The flops behind one gate must lie within 600 um of each other, the threshold
of section Clock tree. ``make tree_budget_gates`` gives each bank gate's box
from the placed DEF and its branch's latest sink before and after padding.

Pull bus registers
~~~~~~~~~~~~~~~~~~

In release 1.1 one set of bus registers (``pbuf_wr_addr``, 9 flops, and
``pbuf_wr_data``, 32 flops) behind ``u_bus_gate`` fed the write ports of all
four pull buffers. The placer put each register between the read mux of the
capture registers along the north edge and the four buffers in two macro
rows, so the 41 flops spread over three clusters up to 1.2 mm apart, and the
tree below their gate was the latest branch of ``clk_core``. In the
low-power layout each target has a copy, ``g_bus[t]``, loaded only with that
target's words (``accept_q`` with ``accept_target`` equal to t) and placed at
that target's pull buffer. A buffer is written in the cycle after its copy
loads, so it takes the same address and data as in release 1.1. Between
writes a copy holds its last word, where the shared registers of release 1.1
followed the other targets, and the buffer's chip select is inactive.

Proof of the enables
~~~~~~~~~~~~~~~~~~~~

``make lp_bank_proof`` synthesizes the low-power sources with the SRAM
wrappers and the target shell of ECO 1, which leaves the macro port gates out,
and compares the netlist with ECO 1's RTL register by register, each clock
gate read as the load enable of its registers. The reference has the pull bus
registers copied per target (``lp/proof/pull_bus.patch``), so that every
register has a partner of the same name. The check covers every state, so an
enable that misses a term fails even where the term matters only in an
unreachable state. ``make lp_bank_proof_bad`` drops bus 1 from a queue's write
pointer enable (``tests/cases/lp_bank_enable_short.patch``), and the proof
finds the difference. The step from the shared bus registers to the copies is
not part of this proof. It is covered by the equivalence of the netlist with
the patched RTL and by the bench, whose pull tests read back every word
written into the pull buffers.

Macro clock branches
~~~~~~~~~~~~~~~~~~~~

Each macro gate is placed beside its macro's clock pin and drives that pin
alone. The clock tap script moves every bank gate to the middle of its sinks,
which for a macro gate is the one pin. The macro gates hang on the gated taps
of ``clk_core``, and the pad step pads each gate's branch behind the gate so
that its pin arrives with the other branches. A pad behind a gate switches
only in the cycles that the gate passes. The gate's own clock then arrives
earlier by the pads' delay, which comes out of the enable's setup slack.

In release 1.1's base grade the latest sinks arrive 3.372 to 3.380 ns after
the ``clk_core`` pin at the slow corner, against the 3.5 ns limit. Because the
flow pads every tap to the latest branch, a later macro branch would delay
the whole tree. The delay of a macro gate must therefore come out of the
padding or the wire of the gate's branch. The pad step's report
(``reports/8_cts.taps.txt``) gives each macro gate's latest sink before and
after padding, which is the arrival of its macro clock pin, and the pads put
behind the gate. The register bank gates follow the same rule.

Power goal
~~~~~~~~~~

The layout must draw at most 80.0 mW on the workload (``test=workload``) at
the typical corner, 18% below the 97.6 mW of ECO 1's layout.

=====================================================  ==========
Part                                                   Power
=====================================================  ==========
ECO 1's layout on the workload                         97.6 mW
idle macro ports, less the gates' own power            -16.8 mW
**Left after the macro gates (release 1.3)**           **80.14 mW**
reset flops behind the bank gates                      -1.35 mW
clock tree leaves below the bank gates                 -1.04 mW
clock pads behind the gates                            -0.47 mW
bank gates, lines, logic and repair, net               +0.01 mW
**Release 1.4 layout**                                 **77.28 mW**
goal                                                   80.0 mW
=====================================================  ==========

The layout of ECO 2, with the same gates, draws 78.3 mW (run record of ECO 2).

The pull buffers take 13.2 mW of the macro gates' saving, since the workload
is read-only and never accesses them. The push buffer read ports take about
3.7 mW, idle in 52% of the core cycles on targets 0 to 2 and 76% on target 3.
The push buffer write ports take a word on every target edge of the workload
and save nothing. After the macro gates the layout of release 1.3 drew
80.14 mW, and two layouts of one netlist had differed by 0.28 mW for a change
that did not touch power, so the bank gates aim at 79.0 mW or less. The
figures of release 1.4 are those of the run record of the register bank gates
(sign-off power check, typical corner, from the layout of commit eaffd7c):
the pull engine's banks never open on the workload, the targets' banks open
in 23% to 91% of its cycles, and pads behind a gate switch only with it.
The bank gates draw 0.22 mW more than the gates of release 1.3 and the clock
lines 0.39 mW more, while the repair buffers and logic drew 0.59 mW less in this
layout.

Recovery margins
~~~~~~~~~~~~~~~~

Power recovery may spend setup slack only down to +0.30 ns at the slow
corner, in both modes, in the flow and in sign-off. The flow's extraction and
sign-off's have differed by up to 0.2 ns of slack and by 9% on a slew, and
the margin covers that. Every net that loses a buffer or gets a smaller one
is held to a slew of 0.675 ns, 90% of the constraints' 0.75 ns, as in grade
91's post-route repair.

Layout settings of the low-power layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lp/lp.mk`` builds the layout in ``build/lp/`` from a separate synthesis, with
the base grade's flow stages, floorplan, clock lines, spares, scan and
repair, and ``signoff/cbus_lp.toml`` signs it off with the goal ``power_mw``
at most 80.0. The layout shares its core period with the base grade, and its
settings in ``flow/settings.tcl`` are keyed by the layout name ``lp``
(``LAYOUT_NAME``) instead of the period. The one setting that differs from
the base is ``repair_max_slew`` at 0.675 ns, and the tree builder keeps its
default leaf clusters.

Other power changes
~~~~~~~~~~~~~~~~~~~

The sign-off power report of the first low-power layout (run record of the
low-power layout) left two classes above 1 mW with an idle cause. The repair
buffers draw 10 mW in all, but only about 2 mW is their own, and the rest is
the switching of the wires that they drive. Taking out the 3,642 buffers of
the tree stage's setup repair that drove pins with over 2 ns of slack saved
0.02 mW once the nets were repaired for slew again, and the tree stage's
power recovery down to 0.3 ns broke the floor of section Recovery margins.
Neither is part of the layout. No power recovery runs in release 1.4.

Compact outline
---------------

The compact derivative (``compact``) lays out the function of release 1.1
(ECO 1's patched sources and their synthesis) at 12.0 ns in a slot of at most
4,071,000 um2, 80% of the base's die, with every interface on the edge and in
the order of the base. It has the base's targets, stages and settings except
where this section derives a figure of its own. ``compact/compact.mk`` builds
it in ``build/compact/``, and ``signoff/cbus_compact.toml`` signs it off with
the slot as its die goal. The plan below was written before the first layout
of the outline. Its demands are estimates, counted from the netlist's ports,
the target unit's ports and the macro LEF, and checked against the base's
global route, which ``scripts/channel_budget.py`` reads channel by channel
(its figures below are from the base layout of release 1.4).

Outline of the slot
~~~~~~~~~~~~~~~~~~~

=======================================  ==============================================
Item                                     Value
=======================================  ==============================================
die, 1.6:1                               2,552.0 x 1,595.0 um, 4,070,440 um2
core, 10 um margin snapped to rows       2,531.84 x 1,572.16 um (5,504 sites, 578 rows),
                                         3,980,437 um2
standard cells with scan twins           about 346,800 um2 (the base's 346,773 um2 and
                                         ECO 1's few gates)
macros                                   1,901,004 um2
taps, 1.68% of the free row area         about 33,600 um2
utilization at global placement          about 57.3%, measured at the first placement
=======================================  ==============================================

The base's 46% does not apply to the derivative. Its utilization follows
from the netlist and the slot, and the floorplan check holds it to the
figure measured at its global placement.

Width
~~~~~

A macro row takes 2 x 683.1 + 2 x 479.78 = 2,325.76 um of the 2,531.84 um core
width, which leaves 206.08 um for the outer margins, the two pair gaps and the
middle column, where the base has 507.4 um. Every channel beside a macro row
must carry the signals that run between the bands above and below the row.

=============================================  ===========  ===========
Must pass, counted per target                  Beside A     Beside B
=============================================  ===========  ===========
coprocessor ports of a row B target            123          none
core-side ports of a row A target unit         none         184
of those, the shared pull bus (41 signals)                  once for
                                                            both targets
row A target side to its core side             about 100    about 100
(commands, write and read pointers, credits)
side-face pins of the two macros of a pair     15           15
clock lines (three clocks), resets, scan       about 10     about 15
=============================================  ===========  ===========

The coprocessor ports are 54 command, 35 write and 34 push signals. The
target unit's core-side ports are the queue head (65 bits) with its valid
and pop, the pull buffer write port and done pointer (52), the read pointer
(10), the index and word outputs to the push arbiter (52) and their pops, and
the dispatch event. In the base's global placement the row A target logic on
the core side sits in the north band with the rest (the channel between the
rows holds 9,400 um2 of cells), so the row A signals that reach the south band
pass beside both rows. The base's global route has 427 nets across the middle
line of row A and 495 across that of row B, over 507 um of channels that offer
1,612 vertical tracks (26% and 31%).

Each channel offers the met2 tracks at 0.46 um pitch and the met4 tracks at
0.92 um pitch that lie inside it, less three met4 tracks for each power strap
(1.6 um wide, one every 27.6 um). Every macro edge that faces a gap lies on a
global routing grid line (6.9 um). The first arrangement keeps the base's:
pull buffers MX at the outer edges, push buffers R0 facing each other across
the middle column, qdr0 and qdr1 in row A and dram and hash in row B.

=====================  ========  ======  ======  =======  ==============  ==============
Channel                Width     met2    met4    Offered  Must pass, A    Must pass, B
=====================  ========  ======  ======  =======  ==============  ==============
west margin            52.0 um   113     50      163      about 130       about 50
west pair gap          13.8 um   30      13      43       15              15
middle column          75.4 um   164     73      237      about 200       about 330
east pair gap          13.8 um   30      13      43       15              15
east margin            51.1 um   111     49      160      about 125       about 40
**All**                206.1 um  448     198     646      about 485       about 450
=====================  ========  ======  ======  =======  ==============  ==============

The margins carry row B's coprocessor ports to the outer parts of the south
edge, where the base puts their pins, and the west margin the clock lines.
The middle column carries the row A signals, which start and end at the
north band's logic, and the shared pull bus. The totals fit at 70 to 75% of
the tracks, against 26 to 31% in the base, and beside row B the middle column
alone can't carry the row A signals, so some of them must turn to the
margins. Cells are kept out of every channel during global placement (soft
blockages), and the pair gaps hold no rows at all, since their 3.8 um of
rows beside the keep-outs would get no taps. The base's routing adjustment
holds back 35% of the met2 tracks for pin access among the cells. In the
channels no cell needs them, so the derivative lowers the met2 and met4
adjustments there to 10%, and the channels offer about 580 tracks to the
global router.

If the congestion map overflows, the next arrangements are, in order: widths
shifted to the channels that overflow, taken from those with room; row B's
coprocessor signals sent down the pair gaps, widened, with row B's pins
moved towards them along the south edge in the same order; and the push
buffers at the outer edges (R0 and its mirror MY), which puts the two pull
buffers' port 0 faces and the shared pull bus beside the middle column.

Arrangement of the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The first arrangement overflowed in global routing beside row B, where the
row A signals crowd the middle column and the pair gaps while the east margin
stays almost empty, and in the pair gaps of row A beside their side pins. Nine
more layouts followed, each changing what the one before had overflowed or
broken (run record of the compact derivative), and the layout takes the tenth.
Each row has columns of its own, the push buffers stand with their top edges
level with the pull buffers', and the pair gaps hold no rows.

================  ==============  ==============
Channel           Row A           Row B
================  ==============  ==============
west margin       52.0 um         38.2 um
west pair gap     27.6 um         34.5 um
middle column     68.5 um         89.2 um
east pair gap     27.6 um         27.6 um
east margin       30.4 um         16.6 um
================  ==============  ==============

Row B's pull buffers stand 13.8 um further out than row A's, and its push
buffers 6.9 um further west and 13.8 um further east. The pull buffers keep
MX and the push buffers R0, as in the base. Global routing gets every met2
and met4 track of the channels, which hold no cells, and takes the base's 35%
and 10% off those layers in the bands that hold the cells, starting 20.7 um
from each macro row, where the channels' wires still run side by side. The
repairs keep off clkdlybuf4s50_1, a weak hold buffer that made the timing
model of one port 11.1 ps more pessimistic than the block. The global route
still leaves 435 routing cell edges short of tracks with release 1.1's
function and 977 with ECO 2, and detailed routing ends with no violation. The pair gaps carry 77 to 94% of their tracks at the
rows' middle lines, and two nets that crossed a gap of
20.7 um on detours four times their span broke the slew guard of post-route
repair in an earlier layout, so the gaps are the first place to look after a
change.
The utilization at global placement is 57.38%.

Height
~~~~~~

=======================  =========  ==============================================
Band                     Height     Content
=======================  =========  ==============================================
south band               60 um      row A target side, coprocessor port registers
row A                    416.5 um   qdr0 in the west, qdr1 in the east
channel                  100 um     row B target side, drivers of the row A pins
row B                    416.5 um   dram in the west, hash in the east
north band               about      ports, arbiter, buses, queues, pull engine,
                         575 um     push arbiter, csr and the row A core side
=======================  =========  ==============================================

The base's north band holds 318,000 um2 of cells at global placement, within
a box of about 980 x 670 um (48% locally). At that density the logic needs
about 663,000 um2, and the compact north band of 2,532 x 575 um offers 1.46
mm2, so the band is not the limit. The heights below it stay the base's.

Pins
~~~~

Every interface keeps its edge and every pin its place in the order along
its edge. Engine e's command and pull data pins take the e-th eighth of the
north edge (319.0 um, pitch 3.2 um), the shared buses the middle 240 um
(pitch 1.7 um), and the south edge splits as in the base at 40% and 60% of
the outer pull buffers, giving row B's ports 305 um at the outer ends (pitch
2.5 um) and row A's the rest. ``clk_core`` and the other three control pins
stay within 40 um of the southwest corner. The scan pins move from beside the
macro rows, where the west margin has no room for them, to the west edge of
the channel between the rows (pitch 3.1 um), still below the ring pins,
which stay just above row B.

Power grid, clock lines and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid keeps the base's rails, straps and pitches over the smaller
core. The clock lines keep their rule (a line per row of taps from the
southwest corner up the west margin and east along the row), with the line
30 um inside the core edge instead of 70 um, inside the narrower margin. The
spare cells keep their groups and units. The grid groups follow the grid
rule on the new outline, and their count is reported by the placement. On the
layout the rule gives three grid groups along the channel between the rows,
where the base has five, so the derivative has 16 groups with 315 gates and
their 16 tie cells.

Estimates
---------

The following figures rest on the typical-only SRAM models or on planned
areas and are estimates until measured: every path that starts or ends at a
macro pin, the push buffer capture margin, the outline and utilization before
the netlist is final, the clock tree budget before the tree is built, and the
static IR drop, which assumes 5 mW per macro.
