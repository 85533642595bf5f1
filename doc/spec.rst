Top-k merge unit specification
==============================

The top-k merge unit (``tkm``) scores one learned-sparse query against up to eight posting lists and returns the best
``SORT_DEPTH`` documents in score order. Each lane carries the postings of one query term, sorted by document ID. A posting's
impact times its term's weight is added into the score of its document, which is the sparse dot product of *In-Storage
Embedded Accelerator for Sparse Pattern Processing*, section II.B. The lists are merged by document ID in the manner of the
sorted key/value merge in section IV.B of the same paper. The retrieval vector processor carries 32 of these units, one per HBM
pseudo-channel.

The block is hardened flat on ASAP7 and comes in two speed grades that share one layout: ``tkm`` with ``core_clk`` at
1.0625 GHz (941 ps) and ``tkm_1200`` at 1.2 GHz (833 ps), both at SS, 0.63 V, 100 C. The flow closes the layout at 833 ps,
and a block that meets 833 ps meets 941 ps too. The ports, registers and visible behaviour are in ``interface.rst``. This
note covers the structure, the clocks and resets, the floorplan and the budgets.

Data flow
---------

Scores are held in eight SRAM banks for one window of 1,024 documents at a time. Each bank holds two halves, so one half
accumulates the current window while the other half is swept. The sweep reads every word of a finished window in order, the
prune stage compares 16 scores a cycle with the current threshold, and the survivors pass in document order through a small
queue into an insertion sorter. The sorter's last entry is the threshold.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - module
     - function
   * - ``tkm_ingress``
     - one skid register per lane. ``post_ready`` comes from a flop.
   * - ``tkm_aligner``
     - head posting of each lane, window stepping, drop below the window, query control (start, abort, discard, end, counters)
   * - ``tkm_mul``
     - weight times impact, 8 by 8 bits, two stages, one per lane
   * - ``tkm_xbar``
     - 8x8 crossbar, bank ``doc[2:0]``, round-robin per bank. A losing lane holds its head.
   * - ``tkm_bank`` (x8)
     - two transport stages, read, add and write on its SRAM, valid flops, forwarding, half tags, sweep and sweep FIFO
   * - ``tkm_prune``
     - group of 16 scores, four threshold copies, compares, lowest-document pick
   * - ``tkm_cand_queue``
     - two register stages between prune and sorter. The sorter takes a candidate every cycle and prune offers at most one,
       so the queue needs no back-pressure.
   * - ``tkm_sorter``
     - ``SORT_DEPTH`` entries of (score, document), threshold register, drain
   * - ``tkm_regs``
     - APB3 slave in ``apb_clk`` and the register file in ``core_clk``, joined by a request/acknowledge handshake
   * - ``tkm_sram_2p``, ``tkm_clock_gate``, ``tkm_sync``, ``tkm_reset_sync``
     - wrappers for the SRAM, the clock gate cell, the two-flop synchronizer and the reset synchronizer

Pipeline
~~~~~~~~

Latency with no contention, counted from the edge that accepts a posting at the lane port:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - stage
   * - 0
     - skid register
   * - 1
     - head register of the aligner
   * - 2
     - partial products
   * - 3
     - product, crossbar grant and bank request register
   * - 4, 5
     - transport registers around the keep-out
   * - 6
     - SRAM read address and valid flop sampled
   * - 7
     - read data plus product, saturated, written

A posting must be written by edge 8. Edge 7 leaves one cycle of margin. A posting that loses a grant waits in the
partial-product register of its lane (the edge-2 stage) and stalls the lane behind it. An assertion in the RTL checks on every
bench run that a posting that lost no grant is written exactly seven edges after it was accepted.

Memories
--------

Each bank is one ``fakeregfile_128x64`` with one read and one write port, wrapped by ``tkm_sram_2p``. A document maps to bank
``doc[2:0]``, slot ``doc[3]`` and word ``doc[9:4]``, and the SRAM address is ``{half, doc[9:4]}``. A word holds two 32-bit
slots, each with a 24-bit score in bits 23:0 and zeros in bits 31:24. Every write carries the whole word.

- 128 valid flops per bank, one per word, replace clearing. A word whose valid flop is clear reads as zero in both slots.
- A read and a write of the same word on one edge never use the macro's read data. The forward flag is worked out one stage
  early and registered with the read address, and the read data is then taken from the write register instead, which covers back-to-back hits on one document and on the two documents of one word. Our model of the
  macro drives X on a read and write of one address on the same edge, so a missed forward shows in simulation.
- Accumulation owns the read port first. The sweep of the other half reads on idle cycles.
- Every posting carries its half bit from the aligner on. A half is swept only when no posting tagged with it remains between
  the aligner and the bank write.
- Scores saturate at 2^24 - 1. Only repeated documents in one lane can reach it, since eight distinct terms give at most
  8 x 65,025.
- ``rclk`` is gated by the read enable and ``wclk`` by the write enable. The macro's Liberty charges 1.345 pJ an edge on each
  clock pin, about 5.7 mW a macro with free clocks.
- The platform ships only a typical Liberty view. Timing through the macro is an estimate, derated by 10%.

Sweep, prune and threshold
--------------------------

Window k of a query uses half k mod 2. The first window is the window of the base, even when it is empty. Sweeps run one at
a time, in window order. A sweep starts when its window has been closed for at least one cycle and no posting tagged with its
half remains in the pipeline. The half is free for a new window once all eight banks have issued its last word.

Each bank sweeps its finished half word by word, through one stage register, into a four-word FIFO. A word advances only while
the stage and the FIFO hold fewer than four words. Every word enters. A word whose valid flop is clear
enters as zero without a read and uses no read cycle. Each word carries its window and word number (document bits 23:4), because three windows can be live at once (one being
swept, one waiting to be swept and one accumulating) and a number kept per half would be overwritten. Every bank carries the
tag and the prune stage reads bank 0's, so synthesis removes the other seven. The sweep clears each valid flop as it passes.

When all eight FIFOs hold word ``w``, the prune stage takes the group of 16 scores, documents ``16w`` to ``16w+15`` of that
word's window. Sixteen comparators test ``score > threshold``. A priority encoder moves the lowest surviving document into the
candidate queue, one a cycle, and re-tests the rest against the threshold of each new cycle. The next group enters when no
survivor is left, so a group without survivors takes one cycle and a group with k survivors takes k + 1. A score that fails
the compare once is dropped, since the threshold only rises during a query. Candidates therefore reach the sorter in ascending document order, and the result does not depend on bank
timing.

The sorter holds its entries highest first. A candidate is inserted below every entry whose score is equal or higher, and is
dropped when the last entry's score is equal or higher. An empty entry has score 0, so a zero score never enters. The threshold
register holds the last entry's score. Its next value is the old threshold, the candidate, or entry ``SORT_DEPTH-2``, chosen
by two parallel 24-bit compares (candidate against threshold, candidate against entry ``SORT_DEPTH-2``). A candidate inserted
in cycle n sets the threshold that prunes in cycle n+1. There is no timing exception on this loop.

The threshold register drives only its two compares and its select. Four copies, loaded from the same select output and kept
through synthesis, sit at the mouths of the four bank-pair channels and drive the prune comparators. A candidate that passed
against an older copy is tested again by the sorter. START and ABORT load zero into the threshold and every copy.

At the end of a query the sorter drains highest first. The drain starts when every enabled lane has accepted its last
posting, the last window is swept, and the sweep FIFOs, the prune group and the candidate queue are empty.

Query control
-------------

The aligner registers START and ABORT once, and every unit acts on that edge. BUSY rises one edge after the START write is
performed, and ``post_ready`` opens one edge later. A START with ``LANE_MASK`` at 0 clears the counters and the sorter and ends
at once. The DONE and ABORTED events come in the first cycle in which BUSY is 0. ``POSTING_COUNT`` includes a posting taken in
the cycle of an abort, and ``CYCLE_COUNT`` advances only while BUSY is 1.

START clears the counters, the sorter, the threshold and its copies, and opens ``post_ready`` on the enabled lanes. A lane
closes its ready on the edge that accepts ``post_last`` and keeps it closed until the next START, so that a sender may offer the
next list at once without losing it to an abort or a reset of this query.

ABORT clears, in one cycle, every valid bit behind the register file: skid and head registers, pipeline stages, sweep FIFOs,
prune group, queue, sorter, threshold copies and the bank valid flops. Each enabled lane that had not accepted ``post_last``
then discards up to and including it. An abort during the drain completes the beat on offer unchanged. If that beat was not
the last, the next entry is kept from the clear and sent as a final beat with ``res_last``. A valid/ready source must not change
a beat on offer, so marking the offered beat as last is not allowed.

Result stream slice
~~~~~~~~~~~~~~~~~~~

At fixed port delays the result stream keeps only the rest of the period inside the block. ``res_ready`` arrives 470 ps
after the mean clock, and in the 1,062.5 MHz design it enabled the result register, the sorter's next-beat register, the
read index and the result counter, 113 flop bits. On the released layout that class missed 833 ps by 81 ps at SS (run
g01). With every cell on its paths SLVT it still missed by 36 ps there, and by 12.5 ps after the tree of run a1, where
only its capturing flops were left LVT. A register slice therefore sits between the sorter and the result ports
(``tkm_result_slice``, inside the sorter).

- The slice has an output register (the ports) and one skid register. The sorter sees the slice's ready, which is the
  skid register's valid flop inverted.
- ``res_ready`` reaches only the output register's enable, the skid register's valid flop and one flop that registers
  the accept at the ports, 52 flop bits, each behind one gate.
- Beats leave in the order the sorter sent them. The result counter counts the registered accepts, one edge after the
  port. The drain ends only with the slice empty, so the count is final before DONE.
- An abort during the drain keeps the behaviour at the ports. The beat on offer at the ports completes unchanged, and if
  it was not the last, exactly one more beat follows, marked with ``res_last``. That beat is the skid register's when it
  is full, else the sorter's beat on offer, which the slice takes on the abort edge. The sorter then empties its own
  registers.
- A core reset clears both valid flops and ``res_last``, and ``res_valid`` stays ANDed with the reset. ``res_last`` loads
  only with a beat, so it is 0 and known whenever ``res_valid`` is 0, apart from the first cycle of a core reset (the
  sorter's own last flag has no reset).

The slice adds one cycle of latency to the first beat of a drain. The top-level bench never aborts while the slice is
still empty and the sorter already offers its first beat, so ``tests/tkm_result_slice_tb.sv`` drives the slice alone with
random back-pressure and aborts (``make check-slice``, run by ``make checks``).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 941 ps (``tkm``), 833 ps (``tkm_1200``)
     - everything but the APB front end. Setup uncertainty 28 ps (58 ps in the flow before the tree is built), hold 8 ps. Setup closes at SS, hold at SS, TT and FF.
   * - ``apb_clk``
     - 10 ns
     - APB front end. Asynchronous to ``core_clk``.

Each reset has its own ``tkm_reset_sync``: two flops with asynchronous clear, so that the reset acts without a clock and is
released on a clock edge, followed by one plain flop. Every synchronous reset, port gate and clock-gate enable of the domain
uses the plain flop's output. Assertion is then also synchronous and timed, and all flops of a domain enter reset on the same
edge. Without the plain flop an asynchronous assertion would reach the APB address flops and the request flop at different
times, and the core could act on a request with a cleared address. Every other flop has a synchronous reset or none, since the
ASAP7 scan flop has no asynchronous reset.

- ``post_ready[7:0]``, ``res_valid`` and ``apb_pready`` are each a flop ANDed with its domain's reset, so that no transfer is
  accepted once the reset acts.
- A clock gate is open while its domain's reset is asserted, so that synchronous resets reach every gated flop.
- Register accesses cross by a four-phase request/acknowledge handshake. Address, data and direction are held while the
  request is up and are qualified by the synchronized request. The acknowledge carries the outcome. Read data and the error
  bit sit in core-side hold registers without reset, loaded as the acknowledge rises, and cross qualified by the synchronized
  acknowledge.
- The core-side request synchronizer has no reset. Reset would hold it at 0, and after release a request that is still up
  would look new. The core side acts only on a request that it has first seen low since its reset. A request already up
  answers with an error acknowledge and no effect. The acknowledge flop and the hold registers also have no reset, and the
  acknowledge falls whenever the synchronized request is low, also in reset, so an access acknowledged before a core reset
  completes normally.
- The APB side raises a new request only when the synchronized acknowledge is low. Its acknowledge synchronizer has no reset
  for the same reason as the core's request synchronizer.
- ``make check-query`` times every access of its directed bench against the six cycles of ``interface.rst`` and, in test
  ``apb_pulse``, the next access after APB resets of every kind against the bounds of its section Resets.

The RTL checks of a domain start after the first reset of that domain, because its reset flop holds a power-up value until
then. Synthesis reads the checks as they stood at RTL freeze, so that the netlist is unchanged.

Modes:

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 941 or 833 ps, ``apb_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both at 10 ns. Clock gates are open.

Speed grades
~~~~~~~~~~~~

Both grades read the same constraint files. ``constraints/tkm_func.sdc`` and ``tkm_shift.sdc`` take the ``core_clk`` period
in ps from ``CORE_PERIOD_PS``, which each sign-off configuration sets for its modes (``signoff/tkm.toml`` 941,
``signoff/tkm_1200.toml`` 833) and the flow sets to 833. The bounds on the resets and the clock crossings follow the
period. The port delays stay in ps at every grade (420 ps on the lanes, 470 ps on the result stream, 4.0 ns on APB),
since the neighbours' delays do not shrink with our period. The flow's own bound on ``scan_en`` and ``test_mode``, which
exists only while the flow leaves them free, stays at 941 ps. Tied to the period it would start 108 ps short on the
``scan_en`` paths into the ``apb_clk`` registers, which met 941 ps by 11 to 12 ps at global route (run a0).

Clock tree
~~~~~~~~~~

The tree builder would put the clock gates of the SRAM clocks on a separate early tree. The flow takes the sixteen SRAM
gates off before the tree is built, sizes them up (``ICGx8DC``) because an ``ICGx1`` gave 240 ps of slew at the macro pin,
and hangs them on the register tree of their own bank. Each read gate takes the clock two buffers above the nearest
register, so that the read data leaves a little ahead of the registers' clock. Each write gate takes it at that
register's leaf (``SRAM_WRITE_LEVELS`` 0), 70 to 95 ps after the read clock at SS (run a0), because the read data, the add and the
saturation reach the write data pins in the same cycle. On the released layout that path missed 833 ps by 76 ps with
both gates two buffers up (run g01). The SRAM write inputs that come from registers lose the same amount of hold, which the
hold repair pays for with delay cells.

The clock gates of the registers are left to the tree builder, which balances the gated branches of the sweep FIFO
and the valid flops with the free tree but leaves the sorter's and prune's gated branches early. A gate whose
registers arrive more than 15 ps ahead of the register mean at SS gets a ``BUFx4`` in front of its clock pin, one more
in each of up to three passes (``GATE_EARLY_PS``).

The tree is built around the keep-out (``-obstruction_aware``). Buffers that still land inside it are legalized onto its
edge, and in run r07 one of them drove the 17 leaf buffers of the west edge from 70 um away round the keep-out. The flow
therefore moves every tree buffer that lies more than 25 um from the middle of its loads to that middle, so that the long
wire carries a single load and ``repair_clock_nets`` can buffer it.

Signoff holds the registers on port paths to within 5% of the period of the mean arrival of all registers at every corner,
41.65 ps at 833 ps. The flow aims at 25 ps. The lane and result inputs arrive at fixed delays of 420 and 470 ps, so their
capturing registers gain from a late clock, while the output paths have about 200 ps to spare. The balance therefore aims
the port registers 10 ps after the register mean (``BALANCE_TARGET_PS``). A port register more than 15 ps after the target
has the buffer above its leaf buffer moved one level up the tree, and the move is kept only if that register comes
earlier, since the net one level up can lie across the keep-out. A port register more than 15 ps before the target gets a
buffer on its leaf net, about 30 ps at SS.

Placement estimates take clock wires straight across the keep-out, where the routed wires go round it, and in runs r10 and
r11 the west column came out 12 to 28 ps later at global route than the balance saw. The flow therefore routes the built
tree globally, measures each port register's offset from the register mean on that route, and corrects the placement
figure by the difference before it balances (-3.6 to +10.9 ps in run a1). After detailed routing the window is measured
at SS, TT and FF, one corner a session as signoff does, and the flow stops before the ECO if any corner is outside the
limit.

Placement keeps a margin for the tree. Until the tree is built the flow reads ``core_clk`` with 58 ps of setup
uncertainty, 30 ps more than sign-off, because the lane stall chain launches from multiplier registers on the far side of
the tree and lost 37 to 43 ps to launch and capture skew once the tree was built (runs r09 and r10).

Hold is repaired at FF after the tree and at global route with a 22 ps margin on the functional paths
(``HOLD_MARGIN_PS``) and 15 ps on the scan shift paths (``SCAN_HOLD_MARGIN_PS``), which run from a flop straight into its
neighbour's SI pin and which no swap can shorten. Each margin is the routed hold step's 11 ps and the loss from global
route to routing measured on r22 (`Hold loss to routing`_). The shift paths are repaired first, and the functional paths
then with the SI pins left out, because at one margin for every path 4,777 of the 9,353 hold buffers after the tree drove
an SI pin directly (run a0). A first pass may use the HB delay cells, a second only ``BUFx2`` (`Recovery plan`_). The flow's sessions load SS and FF together, so the reference register of the port budgets is chosen
for both corners at once, and in run r07 it lay 11 ps later at FF than the one that signoff chooses with FF alone. The
flow therefore reads the ``func`` constraints with a hold budget of -15 ps on the ``core_clk`` inputs
(``PORT_HOLD_MARGIN``). Signoff and the hand-off views read the budgets of the port timing table.

The flow leaves ``scan_en`` and ``test_mode`` free while it builds and repairs, so that their nets are buffered and the shift paths get hold repair. The sign-off modes hold them by case analysis.

Design for test
~~~~~~~~~~~~~~~

Every flop but the four asynchronous reset-synchronizer flops (``DFFASRHQNx1``) is a scan flop (``SDFHx1``). Clock gates are
LVT ``ICG`` cells. The flow swaps the flops and stitches eight chains by placement, one clock domain per chain: seven in
``core_clk`` of 1,088 flops each and one of 81 flops in ``apb_clk`` (run r04). No chain ends on a synchronizer's first
stage. Once the tree is built, the flow orders each chain by clock leaf (``flow/scan_reorder.py``), leaf after
leaf by distance, keeping its flops, its first and its last flop, and rewrites the chain report
(``scan_chains_tree.txt``) that the shift simulation reads, since a link between two leaves needs hold delay for the
skew between them. ``SDFHx1`` has only an inverted output, so a chain inverts at every stage, and the shift simulation allows for it.
The scan ports stand in the RTL with ``scan_out`` tied low until the chains are stitched. The spare flops are not scan
flops and are on no chain.
A bench run with ``test_mode`` at 1, which opens every clock gate, gives the same results and throughput as functional
mode (run f02).

Floorplan
---------

The outline is a rectangle 1.5 times as wide as high. Utilization counts standard cells and macros over the core area less the
keep-out, and is 54% at the first floorplan. ``scripts/check_floorplan.py`` measures it so. On the frozen outline it is
54.31% with the keep-out taken from the die (run r10), against 53.97% with the earlier box taken from the core (run r09). signoff's ``utilisation_pct``
counts the keep-out as core and reads about four points lower.

Sizing, from the plan's estimate:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - about 6,000 scan flops at 0.3645 um2
     - 2,190 um2
   * - about 44,000 other cells at about 0.09 um2
     - 3,960 um2
   * - eight macros of 8.36 x 33.6 um
     - 2,247 um2
   * - total
     - 8,397 um2
   * - core less keep-out at 54%
     - 15,550 um2
   * - core, with the keep-out at one twelfth
     - 16,960 um2, about 159.5 x 106.3 um

The outline is fixed at RTL freeze from the area of the scan-mapped netlist by the same arithmetic. The measured netlist is
larger than the estimate (run r02: 9,329 um2 with the macros at synthesis), which gives a core of 171.9 x 116.6 um.
The frozen outline, from the netlist of the frozen RTL, is a core of 174.096 x 116.640 um in a die of 178.416 x 120.960 um.
The flow holds these as ``CORE_WIDTH`` and ``CORE_HEIGHT`` in ``flow/flow.mk``, and derives the core from the utilization
only when both are set empty.

- Keep-out for the top's monitor: a quarter of the block's width by a third of its height, centred 30% of the width in from
  the west edge at mid-height. It is taken from the die outline, since the top sees only that, and the top reserves
  x 31.223 to 75.827 um, y 40.320 to 80.640 um in block coordinates. The flow widens the box to row edges at south and
  north and to site edges at west and east, and makes it a placement blockage and a routing blockage on M1 to M7. The
  west and east edges then go out a site at a time until the nearest M3 track outside that takes a wire lies at least
  32 nm from the edge (see below), which gives x 31.158 to 75.924 um, y 40.230 to 80.730 um. ``scripts/check_floorplan.py``
  fails when the blockage does not cover the reserved box, ends elsewhere than on these edges, or when a row or a cell
  meets the reserved box. It failed on the floorplan of run r09, whose box had been taken from the core and left rows in
  strips 1.39 um wide on the west and 0.72 um on the north and south of the reserved box, and on the 1.1 floorplan of
  run r19, whose west and east edges lay on the next site edges (31.212 and 75.870 um).
- West column, west of the keep-out over the full height: ingress, aligner, multipliers and crossbar. The crossbar sits here so
  that a losing lane's stall stays local.
- Channels above and below the keep-out: the transport registers of banks 4 to 7 (north) and 0 to 3 (south).
- East of the keep-out: banks 0 to 3 in a row against the south edge and banks 4 to 7 against the north edge, upright and
  flush with the core edge. The macro pins are all on one 33.6 um side on M4, so each row is two facing pairs, one mirrored,
  around a channel of about 28 um that holds the two banks' logic. Two pairs take 2 x (2 x 8.36 + 28) = 89.4 um of the 91.7 um
  east of the keep-out.
- Middle band between the rows (about 39 um high): the sweep FIFOs and prune comparators at the mouths of the four channels,
  then the candidate queue, then the sorter at the east end beside the result pins.
- APB block in the north-west corner under its pins.
- Pins on M4 and M6 on the west and east edges, on M5 and M7 on the north and south edges. West: 280 posting pins. East: 51
  result pins. North: 83 APB pins with ``apb_clk`` and ``apb_rst_n``. South: 18 scan pins, with ``core_clk`` and ``core_rst_n``
  just east of the keep-out.
- Power grid: M1 and M2 rails, M5 and M6 straps (M5 over the macros reaches their M4 supply pins), M7 straps as the block's
  supply pins. M8 and M9 are the top's. Signals stop at M7. The M7 pitch is at most 10.8 um and is chosen so that the
  straps reach both the west and the east edge, because in run r04 the east column without a strap dropped 2.23% on VSS.
  Each bank gets M5 straps at a 1.35 um pitch.
- Pin shapes on M6 and M7 are three times the minimum width, because the deck forbids an even multiple.

Keep-out edge
~~~~~~~~~~~~~

In both builds of run r19 the router left one M2 spacing fault between ``g_bank[2].u_bank._645_`` and the blockage,
x 31.199 to 31.212 um at y 67.34 um. The net runs round the keep-out from the crossbar to bank 2, and its wire there
steps from M2 up to M3 by a via on the M3 track at x 31.185 um. M3 tracks lie at 9 nm plus multiples of 36 nm, and the
1.1 west edge at 31.212 um put the nearest track outside 27 nm from the blockage. An 18 nm M3 wire fits there at the
18 nm minimum spacing, but the via's M2 landing reaches 14 nm to each side of the track and ends 13 nm from the blockage.
The 1.1 east edge at 75.870 um had a track 27 nm outside as well. Sites are 54 nm wide, so a site edge lies either 27 or
9 nm from the nearest track outside it, and at 9 nm no wire fits and the next track is 45 nm off. Each of the two edges
therefore moves out by one site. The reserved box and the rows' north and south edges stay as in 1.1, and the free core
shrinks by 4.4 um2. The route stage now stops on any router violation, and it ended clean in runs r21 and r22.

Spare cells
-----------

The base layers hold groups of spare cells, so that a logic fix found after the base is made can go in by a metal-only
ECO. The flow places them after the placement stage's tie-fanout repair and buffer removal and just before global
placement (``flow/spares.py``), so that neither step sees them.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - kind
     - cells a group
     - inputs
   * - ``INVx1``
     - 2 (``inv0``, ``inv1``)
     - tied low
   * - ``NAND2x1``
     - 2 (``nand0``, ``nand1``)
     - tied high
   * - ``NOR2x1``
     - 2 (``nor0``, ``nor1``)
     - tied low
   * - ``AOI22x1``
     - 1 (``aoi0``)
     - tied high
   * - ``OAI22x1``
     - 1 (``oai0``)
     - tied low
   * - ``XOR2x1``
     - 1 (``xor0``)
     - tied low
   * - ``BUFx4``
     - 1 (``buf0``)
     - tied low
   * - ``DFFHQNx1``
     - 2 (``dff0``, ``dff1``)
     - D tied low, clock on ``core_clk``
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each (``tielo0``, ``tiehi0``)
     - drive the group's nets ``_lo`` and ``_hi``

- Every spare is LVT, and every output stays open, so a spare costs leakage and, for a flop, a little clock power.
  Both tie nets carry loads, so an ECO finds either value in the group for a spare input that it leaves unused.
- The flops have no scan (``DFFHQNx1``) and are on no chain. Their clock pins join ``core_clk`` before the tree is built,
  so they are sinks of the tree: a metal-only ECO cannot add a clock branch safely, and OpenSTA and signoff would take
  a flop with a tied clock as an unclocked register. A later ECO that uses a spare flop must say how it is tested.
- Groups stand on a grid of 12 columns by 8 rows over the core, 14.51 um by 14.58 um, each on two rows about 4 um long.
  A grid point whose group would meet the keep-out with 1 um around it, or a macro with 4 um around it, moves by up to
  9 um to the nearest place with room on both rows, or has no group. Half the grid's diagonal is 10.3 um. The six points
  in the keep-out have no group, and the sixteen at the SRAMs move into the channels beside them, which gives 90 groups
  and 1,260 cells, against about 72 and 1,000 in the plan. With a 7 um limit the eight points inside the SRAMs had no
  group, and 321 cells in the channels lay up to 13.2 um from a group (run r20).
- Every spare and both tie nets are placed, fixed (``FIRM``) and do-not-touch, so no repair or legalization moves,
  sizes or removes them. The flops take do-not-touch once the tree is built, since the tree builder cannot connect a
  do-not-touch flop.
- Names give the grid place and the kind: ``spare_<column>_<row>_<kind><n>``, for example ``spare_7_2_buf0``.
  ``scripts/find_spares.py`` lists the free spares of a kind nearest a point or an instance.

Signoff compares the final netlist with the synthesized one register by register. The spare flops have no twin there,
and their D is constant. Hold, power and the structure checks see the spares like any other cell.

Release 1.4, power and area recovery
------------------------------------

Release 1.4 is a second layout with the function of 1.3, the same outline, pins and pin shapes, keep-out, layers,
power grid, constraints and spare grid, signed at both grades. It takes power and area out of the logic, since the
processor carries 32 of these blocks. We measured r22's block first, as r24 rebuilt it (its placement equal to r22's
byte for byte, its later stages r22's own databases), and worked down the largest shares.

Power by group
~~~~~~~~~~~~~~

On the workload at TT at 833 ps, from the sign-off run of r22's block at 6088779 (``tkm_1200``), split by
``scripts/power_groups.py`` (``make report-power``). The tree is every cell that ``core_clk`` or ``apb_clk`` reaches through buffers,
inverters and clock gates (1,951 cells). A flop's clock-pin share is its power with every pin but the clock held
still, taken with OpenSTA on the same database, parasitics and activity.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - group
     - mW
     - share of the logic
   * - tree buffers and clock gates
     - 10.72
     - 37.6%
   * - clock pins of flops
     - 8.10
     - 28.4%
   * - flop data
     - 2.54
     - 8.9%
   * - combinational logic
     - 5.75
     - 20.2%
   * - hold cells
     - 1.02
     - 3.6%
   * - spares
     - 0.26
     - 0.9%
   * - leakage of the logic
     - 0.10
     - 0.4%
   * - logic in all
     - 28.49
     - 100%
   * - SRAMs, Liberty model and leakage (estimate)
     - 31.33
     -
   * - SRAMs, 2 mW a macro assumed (estimate)
     - 16.00
     -
   * - block
     - 75.82
     -

The tree and the clock pins take two thirds of the logic. Only the sorter array's 1,152 flops and the 83 ``apb_clk``
flops ran on a gated or slower clock. A free-running flop of the sweep FIFO took 1.45 uW without its share of the
tree, a gated sorter flop 0.06 uW. The largest free-running groups load rarely:

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 15

   * - registers (all banks)
     - flops
     - data toggles a cycle
     - mW
   * - ``u_bank.fifo_scores``, ``fifo_tag`` (sweep FIFO)
     - 1,616
     - 0.01
     - 2.35
   * - ``u_bank.word_valid``
     - 1,024
     - 0.002
     - 1.42
   * - ``u_prune.group_score``, ``group_tag``
     - 404
     - 0.04
     - 0.64
   * - ``u_ingress.lane_data``, ``skid_data`` (port registers)
     - 512
     - 0.10
     - 0.84

Cells by cause
~~~~~~~~~~~~~~

``scripts/cell_causes.py`` (``make report-cells``) counts each stage's database of r22 as signoff counts placed cells (every instance but
fill, well taps and the SRAMs), so that the rows sum to the final block:

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - cause
     - stage
     - cells
     - area um2
   * - synthesized netlist
     - synthesis
     - 60,069
     - 7,223.7
   * - scan flops swapped in (area only)
     - floorplan
     - 0
     - +568.5
   * - synthesis buffers removed
     - placement
     - -6,561
     - -509.0
   * - spare groups (1,080 cells and 180 ties)
     - placement
     - +1,260
     - +150.9
   * - repair in global placement
     - placement
     - +2,948
     - +347.6
   * - port buffers
     - placement
     - +428
     - +43.7
   * - other placement changes (ties, repair, sizes)
     - placement
     - +23
     - +7.5
   * - clock tree buffers
     - tree
     - +1,920
     - +296.6
   * - port balance buffers
     - tree
     - +14
     - +1.4
   * - hold cells on functional paths
     - tree
     - +4,918
     - +358.5
   * - hold cells on shift paths
     - tree
     - +4,029
     - +293.7
   * - sizes and repair
     - tree
     - -1
     - +7.4
   * - hold cells on shift and functional paths
     - global route
     - +185
     - +13.4
   * - design and timing repair, sizes
     - global route
     - +43
     - +10.5
   * - routed hold step
     - route
     - +5
     - +0.4
   * - final block
     -
     - 69,280
     - 8,814.8

The placed block holds 58,167 cells, so 11,113 were added after the placement stage, 9,137 of them hold cells, all
``BUFx2``, the only buffer that the platform leaves to hold repair. On the shift paths, 3,911 of 7,790 scan links join
flops on different clock leaves and carry 0.78 hold cells a link, against 0.38 within one leaf.

Hold loss to routing
~~~~~~~~~~~~~~~~~~~~

``scripts/hold_loss.tcl`` (``make report-hold-loss``) times every endpoint at FF alone with the sign-off constraints on the tree stage's database
(placement estimates, clock wires on M5), on the global-route stage's (a fresh global route, since the stage's guides
give no parasitics back) and on the routed block before the hold step (extracted). The loss is the stage's slack less
the routed one. Near the margin means at most 10 ps above the stage's margin.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 10 8 8 8 8

   * - paths
     - stage
     - endpoints
     - count
     - mean
     - p90
     - p99
     - max
   * - functional
     - tree
     - near the margin
     - 1,996
     - -0.6
     - 1.4
     - 11.3
     - 18.8
   * - functional
     - global route
     - near the margin
     - 1,797
     - 1.8
     - 6.6
     - 10.1
     - 11.4
   * - shift
     - tree
     - near the margin
     - 6,192
     - -0.2
     - 0.7
     - 2.8
     - 15.1
   * - shift
     - global route
     - near the margin
     - 5,331
     - 0.7
     - 1.5
     - 3.9
     - 10.6

Every functional endpoint stood at 14.4 ps or more at route, and five shift endpoints below 11 ps, the five cells of
the routed hold step. The last repair before routing is the global-route stage's, so its loss sets the margins.

Recovery plan
~~~~~~~~~~~~~

Each lever goes after one of the shares above, and each was judged on a trial at the tree or at global route before
the routed run r25. The trials t2 to t5 and the tree trials A to F started from the folded RTL's placement.

.. list-table::
   :header-rows: 1
   :widths: 22 22 26 30

   * - lever
     - share
     - expected
     - trial and outcome
   * - clock gates on the sweep FIFO entries, the valid flop groups and the prune group registers (below)
     - 3,044 free-running flops of 4.42 mW, and the tree below them
     - their clock pins and leaves toggle in about one cycle of ten, -3 to -4 mW at 833 ps
     - kept. Trial t2: the tree builder lifted every free branch by 67 ps to the level of the new gated branches,
       and left the sorter's and prune's 50 to 60 ps early (hold cells 6,850 against 5,804 ungated in t3)
   * - early gated branches delayed by a buffer in front of their gate (``GATE_EARLY_PS``, 15 ps)
     - skew between gated and free branches
     - skew back to that of the ungated tree
     - kept. t4: 17 of 98 gates delayed, register skew 46.8 ps at SS after the tree (r22 80.3 ps). Sizing the gates up
       (trial B) and ``-balance_levels`` (A, C) changed nothing. Taking the bank gates off the tree and hanging them
       on it like the SRAM gates (D to F) gave a register spread of 108 to 161 ps
   * - HB1xp67 to HB4xp67 freed for hold repair, then BUFx2 for the rest
     - 9,137 hold cells, all BUFx2 of about 6 ps at FF
     - several BUFx2 replaced by one delay cell
     - kept. t3 (ungated): 5,804 hold cells after the tree against 8,947 in r22, 5,799 of them HB4xp67. A pass with
       delay cells alone left endpoints that no delay cell can fix within setup (t3 at global route), hence the BUFx2 pass
   * - hold margins from the measured loss: 22 ps functional, 15 ps shift
     - margins of 25 and 18 ps set by earlier runs
     - every endpoint within 3 ps above a margin needs no cell
     - kept (t4)
   * - scan chains reordered on the clock leaves inside the tree stage (H2)
     - 3,911 of 7,790 links across leaves, 0.78 hold cells a link against 0.38
     - about 1,500 shift hold cells fewer with BUFx2
     - kept. t4: links within one leaf 3,207 to 6,684 of 7,791, shift wire 14.1 to 18.4 mm. Hold cells after the tree
       2,720 in all (r22 8,947), cells added to global route 4,873 (r22 11,108)
   * - power recovery by downsizing after the tree
     - combinational logic, 5.75 mW
     - a few percent of their internal power
     - not kept. ``repair_timing -recover_power 100`` on t3 at global route downsized 941 cells, and the power
       at SS with default activity stayed at 135 mW to three digits
   * - buffer removal only in placement, from an explicit list (H3)
     - synthesis buffers
     - no change in cells, the reset tree kept
     - kept. 5,725 removed and 17 on reset nets kept in t4. No later timing repair removes a buffer
       (``-skip_buffer_removal``), and hold, tree, port-balance, port and spare cells are never on a removal list
   * - clock gates on the lane registers
     - ``lane_data`` and ``skid_data``, 0.84 mW
     -
     - not made. They are port registers, and a gate in front of them moves the port window (H5)

Outcome on r25
~~~~~~~~~~~~~~

The routed run r25 took the levers that were kept. Its logic power on the workload at TT is 20.73 mW at 833 ps and
18.57 mW at 941 ps (28.49 and 25.46 mW on 1.3), with signoff's clock group at 7.75 mW, sequential 6.95 mW and
combinational 6.03 mW at 833 ps (10.73, 10.92 and 6.84 mW). It adds 4,873 cells after the placement stage (11,113), of
them 2,888 hold cells (9,137), and ends at 62,999 cells and 8,451.9 um2. Signoff reads a register skew of 70.8 ps and
an insertion of 367.7 ps at SS (90.5 and 301.7 ps on r22). The routed hold step stopped on router violations, so the
block is finished from the routed ECO block with hold at +2.2 ps at FF (``runs/t02_t05_r25_release_14.rst``).

Clock gates of 1.4
~~~~~~~~~~~~~~~~~~

Every gate is a ``tkm_clock_gate``. Its enable holds the domain reset, so that every synchronous reset reaches its
flops, and its test pin takes ``test_mode``. An RTL assertion in the module checks both in every cycle, and each was
seen to fail on a made fault (the reset term left out of a valid group's and of prune's enable, the FIFO gates' test
pin tied low). The registers keep their own load enable, so that they hold their value with the gate forced open.

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 45

   * - gate
     - gates
     - flops each
     - enable besides the reset
   * - ``u_bank.g_fifo_entry[e].u_gate``
     - 32
     - 68
     - the sweep writes entry ``e`` (``stage_valid`` and the write pointer)
   * - ``u_bank.g_valid_group[g].u_gate``
     - 64
     - 16
     - ``flush``, a write or the sweep in words ``16g`` to ``16g+15``
   * - ``u_prune.u_group_gate``
     - 1
     - 404
     - ``group_load``

None of them sits in front of a port register. The flow finds the SRAM gates' tap only on registers of the free tree,
since a register behind a bank gate would pass its gating on to the SRAM.

Targets of 1.4
~~~~~~~~~~~~~~

The locked limits of both grades hold. These targets are the specification's own, each against r22 (1.2) and r24
(1.3):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - measured by
   * - logic power on the workload at TT at least 10% below 1.3: at most 25.64 mW at 833 ps and 22.91 mW at 941 ps,
       with the SRAMs' share apart as an estimate
     - signoff ``power`` less the SRAM figures, split by ``make report-power``
   * - cells added after the placement stage at least a third fewer than r22's 11,113 (at most 7,408), with the final
       count and cell area beside r22's 69,280 and 8,814.8 um2
     - ``make report-cells`` on both blocks
   * - register skew and insertion at SS and FF, each beside r22's (96.6 and 321.7 ps at SS by the clock report,
       90.5 and 301.7 ps by signoff)
     - ``scripts/clock_report.tcl`` on the final block and signoff ``clocks``
   * - setup at 833 ps at SS at least 0, aim +10 ps, and at 941 ps at least 0; hold at FF, TT and SS in both modes at
       least 0, aim +10 ps; shift mode met
     - signoff ``timing`` of both grades
   * - port registers within 41.65 ps of the register mean at SS, TT and FF
     - signoff ``clocks`` and the routed stage's window report
   * - the one-cycle threshold loop with its slack and box, IR drop at most 2%, SLVT at most 32%, throughput 4.86 and
       peak 8, full scan on all chains, the spare grid of 90 groups of 14 with every logic cell within about 11 um of
       a group, keep-out free, nothing above M7
     - ``make check-targets``, signoff ``ir``, ``bench``, ``placement`` and ``routing``, ``make check-scan``,
       ``make check-spares``
   * - abstract equal to 1.3's on size, pins and pin shapes, port arcs of both grades beside 1.3's
     - ``scripts/compare_abstract.py`` against the abstract of tag ``v1.3``, ``make views-arcs``

Release 1.5
-----------

Release 1.5 (run r26) is a new layout of the 1.4 design with the same flow, outline, pins and pin shapes. It meets two
rules of ``interface.rst`` that 1.4 broke: an ABORT while lanes discard leaves them discarding, and SATURATED is set by a
score of exactly 2^24 - 1. ``tests/tkm_query_tb.sv`` covers both (``make check-query``).

Earlier releases
----------------

Release 1.3 (tag ``v1.3``, run r24) added the ERROR bit, CLEAR_ERROR and REVISION of ``interface.rst`` to the 1.2
layout (tag ``v1.2``, run r22) by a change of metal and vias only, with 28 spare cells. Its RTL and bench patches, the
netlist patch, the ECO planner and script and their configurations stay on that tag, which builds it, and its
sign-off stands in ``runs/r23_r24_eco1_release_13.rst``. From 1.4 on, that function is part of ``rtl/`` and ``tb/``.
ERROR is an ordinary scan flop of the register file, and the spares that 1.3 used are spares again. The locked bench
is the 1.3 bench, so a tag before 1.4 no longer passes the lock check of today's limits.

Budgets
-------

Timing at SS with 5% derate early and late, 28 ps setup uncertainty and a 10% derate on the macro. The flow closes at
833 ps, where a register-to-register path has about (833 - 28) / 1.05 = 767 ps of cell and wire delay, less clock skew
(870 ps at 941 ps). Placed timing at SS must be within 5% of the period (42 ps) before routing starts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path
     - estimate
   * - threshold loop
     - clock-to-Q, 24-bit compare, select, 24-bit 3:1 mux, about 400 ps before wire. The loop's cells must stay within a few
       micrometres, so the threshold register drives nothing else. The loop ends at the D pins of the threshold register
       and of its four copies. Its worst slack and the bounding box of its cells are reported on every run.
   * - bank read, add, write
     - 240 ps macro access (218 ps typical plus 10%, an estimate), 24-bit saturating add, forward mux and 50 ps macro setup,
       about 700 ps
   * - posting lanes
     - 420 ps input and output delay, so about 385 ps inside the block on each side at 833 ps
   * - result stream
     - 470 ps input and output delay, about 335 ps inside at 833 ps
   * - APB
     - 4.0 ns in and out on ``apb_clk``

Throughput. A cycle-level estimate of the round-robin crossbar with head-of-line blocking and window alignment gave about 4.8
postings a cycle on uniformly random lists of 256 postings a lane a window. The requirement is 4.0 postings a cycle (4.25 G
postings/s at 941 ps, 4.8 G postings/s at 833 ps). Peak is 8 when the lanes address eight different banks. The sweep needs 64 words a bank a window, against about
420 cycles a window of which about 40% leave the read port idle.

Size. The plan took about 180 cells a sorter entry, so that ``SORT_DEPTH`` would move the count by about 1,500 cells from 32
either way (24 to 40 accepted). The first placement (run r01) measured 59,302 placed cells and 8,023 flops at depth 32, and
about 480 cells an entry. No accepted depth reaches 50,000 cells, so ``SORT_DEPTH`` is 24, the nearest, which placed 55,810
cells (run r02) before the clock tree and hold repair. That is the planned size. The size check of the sign-off run is
judged against the planned figure in the sign-off limits (100,000 cells), which it multiplies by 1.5 into its ceiling on
synthesized cells. Throughput does not depend on the depth.

Vt. LVT is the base library. SLVT is held to 32% of the cells, counted by the project's own script after every stage. No
repair command may pick SLVT. After the placement repair a scripted pass (``flow/vt_assign.tcl``) walks the worst path of
every ``core_clk`` endpoint below 20 ps of setup and swaps its two slowest LVT stages to SLVT, round after round, up to
24% of the cells, which leaves room under the limit for the routed ECO. At 833 ps it took setup at placement from
-86.7 ps to -35.2 ps with 1,482 cells (2.6%), and what it left was the ``res_ready`` class alone, whose cells were all
SLVT by then (run a1). The routed ECO swaps the slowest stages of the remaining misses in place, and undoes a swap that
breaks hold. Neither swap pass may take hold at FF below the routed hold step's margin. The routed
hold step then puts a delay cell on each endpoint still below 11 ps at FF and routes only the nets that it touched, and
the same swaps run once more on its block (``hold_eco``).

Power. We assume 2 mW per SRAM on top of the macro's Liberty power. The static IR drop is at most 2% per rail, fed at the
crossings of the top's M8 straps with the block's M7 pins.

Hold. Signoff's hold bar is zero at every corner. The block aims at +10 ps at FF, TT and SS in both modes, because
flat timing of a block at its top has read hold 4 to 6 ps worse than the block alone on this kit. Hold does not depend
on the period, so one figure serves both grades. Routing took up to 6.6 ps of hold at FF from global route in run r19
(+10.0 to +3.4 ps), and on the r19 block 32 shift and no functional endpoints lay below 10 ps at FF, 1,472 and 23
below 15 ps, timed in the flow's two-corner session. Most of the margin is therefore taken before routing, and the
routed step only mends what routing leaves:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - functional paths
     - scan shift paths
   * - after the tree, at global route
     - 22 ps
     - 15 ps
   * - ECO swaps (floor)
     - 11 ps
     - 11 ps
   * - routed hold step
     - 11 ps
     - 11 ps

The routed hold step puts one LVT delay cell at each endpoint below its margin that has setup to spare, legalizes only
the new cells and routes only the nets that it touched. It stops when more than 200 endpoints need a cell
(``HOLD_MAX_ENDPOINTS``), and it never routes the whole block again, since that moved setup at SS by 16 ps in r19.
When the router leaves violations, the nets that its report names and the signal nets of every cell within a micron
of a violation lose their wires and are routed once more, within three attempts. The final block is the one after the
step and its ECO (``FINAL_FROM`` hold_eco). ``FINAL_FROM`` eco finishes from the routed ECO block instead, as release
1.4 was, when the step cannot route its cells clean.

