Protocol models
===============

The fabric's protocol is checked by two Murphi models in ``model/murphi``,
explored exhaustively by the Rumur model checker. ``cbus_fabric.m`` follows
the messages of the command, pull and push paths from the engine ports to the
coprocessors and back. ``cbus_arb.m`` follows the arbiter and its credits
cycle by cycle. Both are run at the smallest size at which requests collide,
and ``make model`` runs them outside CI.

Fabric model
------------

Every step of a command is one rule, and the rules interleave freely, so the
model checks the protocol under every order of events that the components
allow. A state in which a component receives a message that it does not
expect fails an assertion. Engines are free to post, take pull requests, send
pull data and take pushed words at any time the protocol allows.

The model contains:

* engines with transfer registers, a command holding register each, and a
  list of the pull requests that they have taken,
* the arbiter, which grants a holding register when its target's queue has
  room and, for a write, the pull list has room, and writes the queue and the
  pull list in grant order,
* per-target command queues and dispatch, which needs a command credit, and
  for a read push space for the whole burst and an index FIFO slot, or for a
  write a write-length FIFO slot,
* the pull list, one pull request output register shared by all engines, the
  outstanding-burst list, and ``pull_data_ready`` for the engine of the oldest
  outstanding burst only,
* pull buffers with a reservation per target, written from the pull bus and
  drained in command order to the coprocessor with write-data credits,
* coprocessors that take commands against credits, consume write data in
  command order and push read data in command order,
* push buffers, index FIFOs and two push buses, each with an output register
  that the engine empties when it is ready, a target on at most one bus at a
  time, and the index entry released when the last word enters the output
  register,
* a core reset, which can occur in any state and clears the fabric and the
  coprocessors.

=================  =====  ============================================
Constant           Value  Meaning
=================  =====  ============================================
``ENGINES``        2      engines
``TARGETS``        2      targets
``XFERS``          2      transfer registers per engine
``MAX_LEN``        2      longest burst in words
``QUEUE_DEPTH``    2      command queue entries per target
``PULL_DEPTH``     2      pull list entries
``OUTSTANDING``    2      outstanding pull bursts
``PULL_WORDS``     2      pull buffer words per target
``PUSH_WORDS``     2      push buffer words per target
``INDEX_DEPTH``    2      index FIFO entries per target
``WRITE_LENGTHS``  2      write-length FIFO entries per target
``CMD_CREDITS``    1      coprocessor command credits per target
``WR_CREDITS``     1      coprocessor write-data credits per target
``IN_FLIGHT``      3      commands in flight over all engines
=================  =====  ============================================

Each word carries the engine and transfer register that it belongs to. The
model checks the following.

=====================  ==========================================================
Property               Check
=====================  ==========================================================
ownership              a pushed word is written only into a register that waits
                       for a read, and only into the register named by the word
data                   each pull word belongs to the oldest outstanding burst,
                       and the coprocessor receives the words of its own write
order                  write data reaches the coprocessor in command order with
                       ``T_wr_last`` on the last word, and pushed words reach
                       the engine in burst order with ``push_last`` on the last
credits                command and write-data credits equal the free entries of
                       the coprocessor, no buffer or FIFO overflows, and push
                       space never exceeds the buffer
buses                  no target is served by both push buses at once
deadlock               no state is stuck, and from every state all bursts can
                       complete (Rumur ``liveness``)
=====================  ==========================================================

Arbiter model
-------------

One rule is one core cycle. The ports take commands before the cycle rule in
any order, and the cycle rule chooses whether each queue is popped at its
target edge and whether the pull list issues its head. The cycle rule then
applies, from the registered state:

* requests from full holding registers not granted in the previous cycle,
* eligibility by queue credit, pull credit for writes, and the fairness mask,
* the bus 0 search up from the pointer and the bus 1 search down from the
  pointer minus one,
* the bus 1 drop for one engine, for one target below two queue credits, and
  for two writes below two pull credits,
* credit updates, mask update and the pointer move after a bus 0 grant,
* bus registers loaded from the grants of the previous cycle, queue and pull
  list writes from the bus registers, and holding registers freed in the cycle
  after their grant.

The model has 3 engines, 2 targets (qdr0 on the half-rate edge and hash on the
quarter-rate edge), a queue depth of 2 and a pull list of 2. It checks that
the queue and pull credits always equal the free entries left after the
grants, bus registers and entries in flight, that no credit goes below zero or
above the depth, that no queue or the pull list overflows, and that an engine
waiting for a target is passed by at most ``BOUND`` grants of that target to
other engines. ``BOUND`` is 4.

The lock-out case of the second design review is modelled with ``LOCKOUT``
set: engines 0 and 1 post hash reads whenever their port is free, engine 2
posts only qdr0 reads, and the hash queue is popped at every quarter-rate
edge, so that one hash credit frees every 4 cycles.

Results
-------

``make model`` runs every case below with a limit of five minutes each. The
generated verifier is compiled with ``cc -O2 -mcx16`` and runs on 4 threads,
or on 1 thread where a shortest counterexample is wanted. The cases with a
changed constant are expected to fail, and the make target fails if they pass.

============================  ==================================  ===========  ========  ========================
Case                          Change                              States       Time (s)  Result
============================  ==================================  ===========  ========  ========================
fabric                        none                                2,128,321    41        pass
fabric_push_order             ``PUSH_ORDER`` true                 456,899      10        counterexample 1
fabric_no_pull_ready          ``PULL_READY`` false                86,089       2         counterexample 2
fabric_keep_reads             ``ABANDON_READS`` false             1,632        0         counterexample 3
fabric_keep_pulls             ``DROP_PULLS`` false                113,684      1         counterexample 4
arb                           none                                7,649,085    109       pass
arb_lockout                   ``LOCKOUT`` true                    585          0         pass
arb_lockout_no_mask           ``LOCKOUT`` true, no mask           697          0         counterexample 5
arb_bound_3                   ``BOUND`` 3                         3,153,399    39        counterexample 6
============================  ==================================  ===========  ========  ========================

The whole target takes about 4.5 minutes. A failing case on 4 threads stops
at the first error that any thread finds, so its state count varies from run
to run. Both models pass as the specification describes the design. No credit went
negative or over its depth, no queue, list or buffer overflowed, no word
reached the wrong register, and no deadlock was found.

Counterexamples and their tests
-------------------------------

Each counterexample below is kept as a test of the top-level testbench. The
models name targets 0 and 1, which the tests map to qdr0 and hash.

1. Bursts of one target can complete out of order (``fabric_push_order``).
   Engine 0 posts two single-word reads to one target, at transfer registers
   0 and 1. Both are pushed. Bus 0 takes the first burst, and its word enters
   the bus 0 output register, which releases the index entry. Bus 1 then
   takes the second burst. The engine has ``push_ready`` low on bus 0 and high
   on bus 1, so the second burst's ``push_last`` arrives first. The
   specification allows this order. The test posts two single-word qdr0 reads
   from engine 0, holds ``push_ready[0]`` low and ``push_ready[8]`` high
   until both bursts have been pushed, and then raises ``push_ready[0]``. It
   checks each word against its own transfer register and ``push_last`` on
   each burst, and accepts either order of completion.

2. Pull data without ``pull_data_ready`` goes to the wrong burst
   (``fabric_no_pull_ready``). Engines 0 and 1 each post a single-word write to
   one target, granted in that order. Both pull requests are issued and taken.
   Engine 1 sends its word first, and it is written into the pull buffer as
   engine 0's word. The design prevents this with ``pull_data_ready``. The
   test posts single-word qdr0 writes from engines 0 and 1, lets engine 1
   drive ``pull_data_valid`` as soon as it has taken its request, and delays
   engine 0's word by 20 cycles. It checks that ``pull_data_ready[1]`` stays
   low until engine 0's word is taken, and that ``qdr0_wr_data`` carries
   engine 0's word and then engine 1's.

3. A read in flight at a core reset never completes (``fabric_keep_reads``).
   Both engines post two-word reads, so every transfer register waits. A core
   reset clears the fabric, and an engine that keeps waiting for the lost
   words can never post again. The engine side must abandon every read
   accepted before the reset. The test asserts ``rst_core_n`` for the minimum
   length while reads of every target are in flight, checks that
   ``push_valid`` stays low during the reset and that no word of those reads
   is pushed after it, and then checks that a read from each engine in the
   first cycle that ``cmd_ready`` is high returns its own data.

4. A pull request kept across a core reset sends stale data
   (``fabric_keep_pulls``). Engine 0 posts a single-word write at transfer
   register 0, and takes its pull request. A core reset follows before the
   word is sent. After it, engine 0 posts a single-word write at register 1.
   Its request is issued, ``pull_data_ready[0]`` rises, and the engine sends
   the word of the old request, which the block takes for the new burst. The
   block cannot tell the words apart, so the engine side must drop its taken
   pull requests at a core reset. The test stops engine 0 between taking a
   qdr0 pull request and sending its word, applies a core reset, and checks
   that ``pull_data_ready`` stays low during the reset. The testbench's engine
   drops the request, and the check is that the first write after the reset
   delivers its own word on ``qdr0_wr_data``.

5. Round-robin alone locks an engine out (``arb_lockout_no_mask``). This is
   the lock-out case above without the fairness mask. The hash queue is full
   and frees one credit every 4 cycles. The loop has 4 cycles. The hash
   credit returns, and bus 0 grants engine 0 from pointer 0, which moves the
   pointer to 1. Two cycles later engine 2 posts to qdr0 and bus 0, searching
   from 1, skips engine 1 (no hash credit) and grants engine 2, which moves
   the pointer back to 0. Engine 1 requests hash throughout and is never
   granted. The model reaches a wait of 5 hash grants in 25 cycles, and the
   loop repeats without end. The test fills the hash queue from engines 0
   and 1, keeps both posting hash reads with ``cmd_valid`` held high, and
   has engine 2 post qdr0 reads as fast as its port allows, for 400 hash
   commands. It tags each command's address with the engine. It fails if a
   hash command of engine 0 or 1 is passed by more than 2 hash commands of
   the other engine that were accepted after it, which is the bound that the
   model gives with the mask, and it checks that engines 0 and 1 each get
   between 45% and 55% of the hash commands.

6. The waiting bound of 4 is reached (``arb_bound_3``). Engines 0 and 1 post
   qdr0 writes and engine 2 a hash write, using both pull credits. Engine 0,
   granted once, posts another qdr0 write and waits with its mask bit set.
   Engine 2 posts a qdr0 read and is granted because engine 0 is masked.
   Engine 1's write is granted when a pull credit returns, which completes the
   mask round. Engines 2 and 1 are then granted qdr0 reads again while engine
   0's write has no pull credit. Engine 0 is passed by 4 qdr0 grants, and
   with ``BOUND`` at 3 the model fails. At 3 engines the bound 2(N - 1) is
   exact. The test has engine 3 post dram writes while it holds
   ``pull_req_ready[3]`` low, until the pull list is full and no pull credit
   is left. Engine 0 then posts a qdr0 write, and engines 1 and 2 post qdr0
   reads back to back. The test checks that engines 1 and 2 get at most one
   qdr0 grant each after engine 0's write was accepted, that
   ``cmd_ready[1]`` and ``cmd_ready[2]`` then stay low, and that when
   ``pull_req_ready[3]`` rises engine 0's write is the next qdr0 command
   granted. Grants are seen in the order of the commands at the qdr0 command
   port.

Rules decided by the models
---------------------------

The following rules are needed for the models to pass and are part of the
specification.

* Pull data moves only from the engine of the oldest outstanding burst. An
  engine sends the words of the pull requests that it has taken, in the order
  that it took them, and no others.
* At a core reset every engine drops the pull requests that it has taken,
  stops ``pull_data_valid``, and abandons every command that it posted before
  the reset. In practice the engines are reset together with ``rst_core_n``,
  as the coprocessors are.
* The words of one burst arrive in order on one push bus. Bursts can complete
  in any order, including two bursts of one engine and one target when they
  use different buses. An engine tracks completion by ``push_last`` and
  ``push_ctx`` and must not rely on the order of completion.
* The fairness mask counts every requester of the target, whether or not it
  has a credit. A write that waits for a pull credit therefore holds back the
  other engines' commands to its target once each of them has been granted
  in the current round. The waiting bound is 2(N - 1) grants of the target,
  7 or 14 at 8 engines as the specification states.
* The queue and the pull list take a double grant in the same order, bus 0
  first, so that one target's pull buffer words are in its command order.
* A coprocessor may return a command credit at any time after it has taken
  the command. The model returns it only when the command is finished, which
  is the slowest return, and finds no deadlock.

What the models leave out
-------------------------

* The fabric model has no cycle timing, no round-robin and no clock domains.
  The arbiter grants any eligible engine, and two grants in one cycle are
  taken as two grants in bus order.
* The fabric model limits the commands in flight to 3 over all engines. An
  earlier run with 4 had passed 13 million states after 106 s and was cut to
  stay within five minutes.
* ``T_push_err``, ``push_err``, ``ctx``, ``addr``, ``op`` bits other than the
  write bit, data values and the transfer register index wrap modulo 128 are
  not modelled. Data is represented by the register that a word belongs to.
* The fabric model lets a push bus start a burst when its first word is in the
  push buffer. The design starts only complete bursts, which is a subset of
  the modelled behaviour.
* The skid buffers behind ``pull_req_ready`` and ``push_ready``, the push
  buffer read pipeline and the one-cycle delays of the space counters are
  not modelled.
* The arbiter model has 3 engines and 2 targets. The bound of 14 at 8 engines
  follows from the same mask argument and is not checked by the model.
* A reset in the arbiter model is not modelled, since a core reset returns it
  to the start state.
* A ring reset does not touch the fabric, because the configuration and all
  traffic live in the core domain. The ring handshake and its resets are
  covered by the testbench, not by these models.

Running the models
------------------

``make model`` needs ``rumur`` (Debian package ``rumur``) and a C compiler. It
fails at once if ``rumur`` is not found. The generated C files, the verifiers
and their logs are written to ``build/model``, and each log holds the trace of
its counterexample. ``MODEL_THREADS`` sets the threads of the passing cases
(4 by default), and ``MODEL_SECONDS`` the time limit of each case.
