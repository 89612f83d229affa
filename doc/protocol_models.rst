Protocol models
===============

Two parts of the receiver have ordering rules that are easy to get wrong in RTL: the tap store, whose update pipeline reads records and writes them back a few symbols later, and the frame ring with the capture hand-off, which cross between the core and eth domains under independent resets. Each is checked by an explicit-state Murphi model (formal/murphi) at the smallest size at which requests collide. The models are run by ``make model`` in formal/murphi, outside CI. The rules they fixed are listed at the end of each section and bind the RTL.

Tap store
---------

The model (tap_store.m) steps one symbol per rule firing. In each symbol the fingers read the active bank, the oldest update in the pipeline is written as a complete record of every finger into the shadow bank, the pipeline shifts, the decision of the current symbol enters it, and the bank select flips at the symbol boundary if a write took place. chan_est loads both banks in the cycle before the records take effect. The RTL holds one record register per finger in place of the two banks. Because the select flips in the cycle of every write (rule 3), the fingers always read the bank just written, so the register gives the same records in every symbol. Rules 1, 2, 4, 5 and 6 below bind it as they bound the banks, with the register in place of both banks, and rule 3 holds by construction. The receiver state is reduced to three phases: between frames (no updates), training (weights only) and tracking (weights and taps). A decision can leave a finger without an update, update its weight only, or update its weight and move its tap by one sample either way.

.. list-table:: Model size
   :header-rows: 1

   * - Item
     - Receiver
     - Model
   * - Fingers
     - 8
     - 2, the second one active or idle
   * - Tap range
     - 0 to 54
     - 0 to 2, so both end stops are reached
   * - Weight
     - 10 bits
     - 1 bit
   * - Template segment
     - 4 x 9 bits
     - 1 bit, fixed per finger
   * - Registers between decision and shadow write
     - 11
     - 2
   * - Update lag
     - 12 symbols
     - 3 symbols

The checks are these:

- Data: in every symbol of a frame the record read by the fingers equals a ghost copy that applies every decision in order at once and is delayed by the lag. A tap move therefore has to appear exactly one lag after its decision and stay.
- Ownership: an update never writes the bank the fingers read, and chan_est writes only between frames with the pipeline empty.
- Completeness: the old active bank is dropped from the model state at every swap, so a field that the next write misses is reported at that swap.
- Order: updates carry an alternating tag and must reach the write stage in decision order.
- Deadlock: no state is stuck, and from every state the model can reach the phase between frames with the pipeline drained (a liveness property).

Not covered: sym_valid gaps (every step is a symbol), a reset of rx_back, the arithmetic of the weight and early-late loops, and the bias. Because the old active bank leaves the state, a write that skips an idle finger is reported although its two copies would agree. A first version kept the exact contents of both banks and did not finish within five minutes (more than 7.6 million states), which is why that reduction is used.

The unplanted model gave no counterexample. The following rules had to be decided to write it:

1. Every update writes every field of every finger to the shadow bank, idle fingers and template segments included.
2. The write stage takes the unchanged fields and the present tap from the active bank in the cycle of the write, and applies the decision's relative move and the end stops there. A tap computed from the record that the decision was made with loses a move when two moves of one finger are less than one lag apart.
3. The bank written is the complement of the bank select in the same cycle, and the select flips at the end of that cycle. The select flips only in a cycle that wrote the shadow bank.
4. In a frame there is exactly one shadow write per symbol, so the update of symbol n is written in the cycle of symbol n + 11 and is first read by the fingers at symbol n + 12.
5. chan_est loads both banks only while no update is in the pipeline. No stall is needed because the receiver timeline leaves at least 442 symbols between the end of a frame and the next load, against a lag of 12.
6. The update pipeline and the swap advance on sym_valid only.

Frame ring and capture hand-off
-------------------------------

The model (frame_ring.m) is a set of messages between the two domains. The core writes frame bytes into the ring one slot at a time, commits a good frame by writing a descriptor (start, length, frame number) and stepping the descriptor write pointer by one, and rewinds its write pointer for a bad frame, for a byte that finds the ring full, and for a commit that finds the descriptor FIFO full. eth pops a descriptor, reads the bytes and steps its ring read pointer once per slot. For the capture the core freezes the buffer and raises done, eth reads it as a series of packets and raises release, the core re-arms on seeing release, and eth withdraws release on seeing done low. Each direction carries the sender's status (handshake bits, pointers and capture bit) through a synchronizer that is modelled as two registers, one that samples the sender at any time and one that hands the sample to the receiver at any later time. A delivery that the receiver's state does not expect is an error.

.. list-table:: Model size
   :header-rows: 1

   * - Item
     - Receiver
     - Model
   * - Ring
     - 8 KB
     - 2 slots
   * - Frame length
     - 1 to 1,500 bytes
     - 1 or 2 slots
   * - Descriptor FIFO
     - 16 entries
     - 2 entries
   * - Capture readout
     - 360 packets
     - 2 packets
   * - Frame numbers (ghost)
     - none
     - 4

Resets of core alone and of eth alone are asserted and released at any time. The checks are these:

- Ownership: the core never writes a ring slot that eth has still to read for a started datagram, and never records a capture while eth has a readout open.
- Data: every byte that eth sends is the byte of the frame named by its descriptor, the descriptor was written before it is popped, and it starts at eth's read pointer.
- Order: a popped frame is committed and not yet sent, and no committed frame is passed over. Frames that a reset drops may be missing.
- Unexpected messages: a descriptor write pointer more than the FIFO depth ahead, a read pointer past the write pointer, done rising during a readout, done withdrawn before release, and release while no capture is frozen.
- Deadlock: no state is stuck, and from every state both sides can reach quiet operation with the ring and FIFO empty, the capture armed and no readout open.

Not covered: bit-level Gray sampling (a synchronizer always delivers a value that the sender held), bounded clock ratios, the capture buffer contents, the IPv4 fragmentation of a long datagram, the other descriptor fields, and the register-bus side of the resets. Each direction's status crosses as one message in order, which the RTL must ensure with rule 7 below. A ring of 3 slots was also checked with no error (59,046,176 states in 546 s, too slow for ``make model``).

Earlier versions of the model, which followed the reset description of the plan with a level request and acknowledge, gave the counterexamples below. Each one is a case the RTL testbench must cover.

.. list-table:: Counterexamples and tests to add
   :header-rows: 1

   * - Protocol version
     - Counterexample
     - RTL test
   * - Pointers cleared when a reset is asserted
     - eth popped a descriptor that was committed before a core reset, then saw the descriptor write pointer back at 0 in the same message as the request, which makes three descriptors appear to wait once the two bits cross through separate synchronizers.
     - Core reset in the cycle after a commit while eth pops, with the request synchronizer one eth cycle slower than the pointer synchronizer. No datagram may be sent from an unwritten descriptor.
   * - Acknowledge cleared by the domain reset
     - An eth reset during the handshake of a core reset dropped the acknowledge, the core took that as the end of the handshake and ran while eth still held a fresh acknowledge, and a later core reset was taken as acknowledged. eth never cleared, and saw done withdrawn before it had read the capture.
     - eth reset between eth's acknowledge and the core's completion of an earlier core reset, then a core reset after a frozen capture. The capture readout and the datagrams must stay consistent.
   * - Acknowledge kept through the reset
     - A core reset while eth still held the acknowledge of the previous request was taken as acknowledged at once, so the core cleared its pointers and eth did not.
     - Two core resets in quick succession, the second while eth still acknowledges the first, followed by traffic. No frame may repeat and no descriptor may be popped twice.
   * - Synchronizer outputs used at their reset values
     - The core read the reset value of its synchronizer as a request from eth, cleared its descriptor pointer and withdrew done while eth was running.
     - Core reset alone with eth idle and a capture frozen, and a frame committed in the first cycles after the core leaves reset. eth must see neither a pointer move back nor done withdrawn.
   * - Synchronizer reset values ignored, level request
     - eth saw the level of a request late, after the core had already finished its handshake on an earlier acknowledge, and cleared the ring while the core was committing frames.
     - Two core resets with eth's clock held slow, so that eth sees the second request only after the core has finished. Frames committed afterwards must all be sent.

The final protocol replaces the levels by toggles and has no counterexample. It is listed here as rules for the RTL.

1. A domain reset clears only local state: on the core side the frame in progress, the write pointer and the capture state, and on the eth side the datagram in progress and the readout state. A datagram cut by an eth reset is lost.
2. The crossing registers (core: descriptor write pointer and done; eth: ring read pointer, descriptor read pointer and release) keep their values through a domain reset and are cleared only inside the handshake. The handshake bits request, served and complete are never reset after configuration.
3. A side leaving reset inverts its request bit, unless its previous request is still open (request differs from the complete bit), in which case that request covers the reset.
4. A side serves the far side's request when it sees request differ from its own served bit. eth finishes a datagram it has started before it serves. Serving clears the local and crossing state and then copies the request bit into served.
5. A requester that sees served equal to its request clears its crossing registers and then copies request into complete.
6. A side writes, commits, pops, arms the capture or starts a packet only while quiet: own request, own complete and the far side's served bit are equal, and the far side's request and complete bits equal its own served bit. Frames committed but not popped when a request is served are dropped. eth may send such frames until it serves.
7. A side changes a handshake bit at least three cycles of the slower clock after it last changed a crossing register, and synchronizer outputs are not used until three cycles after the receiving side leaves reset. Every crossing bit uses a two-flop synchronizer.
8. A trigger is refused unless the capture is armed and release is seen low. The core re-arms when it sees release, and eth withdraws release when it sees done low. A capture packet never starts while a descriptor waits.
9. eth pops a descriptor only when its start equals eth's ring read pointer. The RTL carries this as an assertion.

Results
-------

The figures come from ``make model`` in formal/murphi (rumur v2025.02.02, 15 threads, the frame ring variants on one thread). Counts of the designs and of the tap store variants vary slightly between runs because the threads share the heuristic symmetry reduction.

.. list-table::
   :header-rows: 1

   * - Model
     - Expected
     - States
     - Rules fired
     - Time
     - Result
   * - tap_store
     - pass
     - 541,268
     - 13,903,620
     - 112 s
     - no error
   * - frame_ring
     - pass
     - 16,104,352
     - 81,498,624
     - 147 s
     - no error
   * - tap_store_fault1 (partial record write)
     - fail
     - 4,352
     - 19,580
     - 0 s
     - swap to a record that was not completely written
   * - tap_store_fault2 (new tap from the record in use)
     - fail
     - 112,774
     - 436,746
     - 1 s
     - fingers read a record that is not the intended one
   * - frame_ring_fault1 (eth keeps its pointers when serving a core request)
     - fail
     - 80,347
     - 323,403
     - 0 s
     - descriptor popped before it was written
   * - frame_ring_fault2 (core runs as soon as its reset ends)
     - fail
     - 16,292
     - 71,520
     - 0 s
     - ring slot written while eth still reads it

``make model`` runs all six and fails if a design model reports any error, times out after 300 s or prints no summary, or if a planted variant passes or fails for another reason than its expected assertion. frame_ring_fault2 breaks both exclusion invariants, and with 15 threads it once reported the capture invariant first ("capture recorded while eth reads it"). The frame ring variants are therefore generated for one thread, whose search is the same on every run. The run took 5 min 7 s in all on a machine shared with other jobs. Most of the tap store time is the liveness proof, which rumur runs on one thread.
