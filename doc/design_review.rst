Design review
=============

The architecture plan was reviewed against the requirements by readers who had no part in it. They worked concrete cases
through the plan and recomputed its budgets. A second reading of the plan and the requirements gave the cases S1 to S5. The
plan was changed for every finding below, and the specification (``spec.rst``, ``interface.rst``) states the result. Bench runs
are named by their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A bank skips words whose valid flop is clear, so the prune stage waits forever for a word that is never read. A window
       with one posting hangs at once.
     - Every word enters the sweep FIFO in order. An invalid word enters as zero without a read.
     - ``test=windows`` (one-posting and empty windows)
   * - R2
     - serious
     - Lane 0 sends document 5, then 1029. Window 0 closes while document 5 is still in the pipeline, the sweep finds its word
       invalid, and its score is lost and leaks into the next window on that half.
     - Each posting carries its half bit. A half is swept only when no posting tagged with it remains before the bank write.
     - ``test=windows``
   * - R3
     - serious
     - The drain starts while groups still sit in the sweep FIFOs, so a top document there is lost.
     - The drain waits until the sweep FIFOs, the prune group and the queue are empty.
     - every run that checks results, ``test=workload``
   * - R4
     - serious
     - The threshold is never lowered, so a second query with small weights prunes every document.
     - START and ABORT load zero into the threshold and every copy.
     - ``test=backtoback``
   * - R5
     - serious
     - Abort clears the sorter and valid flops, but a posting in the last transport register sets a valid flop again, and
       skid and head registers carry the old query's postings into the next.
     - Abort clears every valid bit of the datapath in one cycle. Each enabled lane then discards up to ``post_last``.
     - ``test=abort``
   * - R6
     - serious
     - Abort or core reset during the drain drops ``res_valid`` without ``res_last``, so the sink merges two packets.
     - Abort completes the beat on offer and ends the packet with ``res_last`` (see S5). A core reset cuts the packet, as
       ``interface.rst`` states.
     - ``test=abort``, ``test=core_reset``
   * - R7
     - serious
     - A START request is in flight when a short core reset ends. The APB side reports an error while the core performs the
       write. A short acknowledge pulse is never seen on the APB side. Read data can be cleared while it is sampled.
     - The acknowledge carries the outcome. After reset the core acts only on a request first seen low, else it answers with
       an error and no effect. Read data and error sit in hold registers without reset.
     - ``test=core_reset``
   * - R8
     - serious
     - Synchronous resets behind a closed clock gate never act, so the sorter keeps random scores after power-on.
     - A clock gate is open while its domain's reset is asserted.
     - gate-level runs from random starts (signoff ``gatesim``), four-state reset simulation
   * - R9
     - minor
     - ``post_ready`` and ``res_valid`` come from flops, so a transfer completes on the first edge of a reset.
     - ``post_ready``, ``res_valid`` and ``apb_pready`` are ANDed with the domain's synchronized reset.
     - ``test=core_reset``, ``test=apb_reset``
   * - R10
     - serious
     - At 0.095 um2 a cell the plan cannot pay for its own scan flops, and the outline would start at 61 to 66%.
     - Area from the register count plus about 0.09 um2 a cell, about 159.5 x 106.3 um. The outline is fixed from the
       scan-mapped netlist.
     - runs r01 and r02, ``scripts/check_floorplan.py``
   * - R11
     - serious
     - A 20 um channel between facing macros must hold about 800 flops, 640 hold buffers and the bank logic, 67 to 72% dense.
     - Channels of about 28 um, sweep FIFOs at the channel mouths.
     - run r03: the channels route with no overflow and 0 router violations. The channel density itself was not
       measured.
   * - R12
     - serious
     - The plan takes 16 mW for the SRAMs, but the macro Liberty charges 5.7 mW a macro with free clocks, and the 2 mW a macro
       come on top.
     - ``rclk`` and ``wclk`` gated by their enables. The grid over the bank rows is sized for the Liberty power at the
       measured port use plus 2 mW.
     - signoff ``power`` and ``ir`` on the workload run
   * - R13
     - minor
     - The bank budget quotes 218 ps, the raw typical value, while sign-off derates the typical-only view by 10%.
     - 240 ps, marked as an estimate.
     - signoff ``timing`` (macro derate)
   * - R14
     - minor
     - ``SORT_DEPTH`` moves the count less than placement adds, so a synthesis count misses the placed target.
     - ``SORT_DEPTH`` is set from the growth measured on the first placement.
     - runs r01 and r02
   * - R15
     - minor
     - The plan's utilization and signoff's ``utilisation_pct`` differ by about four points.
     - One definition, over the core less the keep-out, stated in ``spec.rst`` and used by ``scripts/check_floorplan.py``.
     - ``scripts/check_floorplan.py``
   * - S1
     - serious
     - A lane that has delivered ``post_last`` accepts the next query's first posting into its empty skid register. An abort
       of the running query then clears it, and the next query hangs or silently loses postings.
     - A lane closes ``post_ready`` on the edge that accepts ``post_last`` and keeps it closed until the next START. It is
       closed before the first START too.
     - ``test=backtoback`` and ``test=abort``, in which finished lanes offer the next query's lists before the abort. With
       ``post_ready`` left open after ``post_last`` in a scratch copy of the RTL, all twelve runs failed.
   * - S2
     - serious
     - Three windows can be live at once. With one window number per half, a window that starts in a freshly swept half
       overwrites the number while survivors of the old window still wait, and they are reported with the new window's ID.
     - Each sweep word carries its window number through the sweep FIFO, and the prune stage forms the document ID from it.
     - ``test=live_windows``
   * - S3
     - serious
     - An asynchronously asserted reset reaches some APB address flops before the request flop, so the core can act on a
       request with a cleared address, which RTL simulation and timing both miss.
     - Each reset synchronizer ends in a plain flop, so that assertion is also synchronous and timed. That flop drives every
       synchronous reset and port gate.
     - signoff ``crossings`` (the raw resets reach only the synchronizer chains) and ``slack`` (reset distribution is an
       ordinary timed path). RTL simulation resets every flop together and cannot show the case.
   * - S4
     - serious
     - A reset request synchronizer reads 0 during a core reset and then 1, so a START request that was already up looks new
       and is performed although the master was told it failed.
     - The core-side request synchronizer has no reset.
     - ``test=core_reset``
   * - S5
     - serious
     - Abort during the drain changes ``res_last`` from 0 to 1 on a beat that is stalled, which breaks the valid/ready rule.
     - The beat on offer completes unchanged. If it was not last, the next entry follows as one final beat with
       ``res_last``.
     - ``test=abort``

Speed grade at 1,200 MHz
------------------------

The plan for the 1,200 MHz grade was read against the released layout's constraints, flow and run records, hunting faults
at limits, mode changes and budgets, and the plan was changed for every finding below. Runs are named as in
``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - Finding 108 ps takes thousands of SLVT swaps, which shorten hold at FF, where the routed block had +4.7 ps. The
       routed ECO undoes every swap that breaks hold and cannot repair hold itself.
     - Hold after the tree and at global route is repaired with a 20 ps margin on functional paths (10 ps on scan shift
       paths). A routed hold step inserts delay cells that are not SLVT, routes the block again and extracts anew. Since
       that new route moves setup, the in-place SLVT swaps run once more after it (``hold_eco``), with hold at FF kept
       at the hold step's 6 ps margin.
     - runs a2 and a3 (hold at FF after the tree and at global route, ECO swaps undone for hold), h01 (the routed step on
       the released block: 86 cells, hold +4.7 to +8.8 ps, 0 router violations), r19 (the step took setup at SS from
       +12.9 to -3.3 ps, and ``hold_eco`` back to +10.6 ps with hold at FF +6.7 ps), signoff ``slack`` at FF, TT and SS
   * - G2
     - serious
     - With literal port delays the block side of each port path loses the whole 108 ps. ``res_ready`` into the drain
       enables goes from about +40 ps to about -70 ps, and a flow bound on ``scan_en`` that follows the period starts
       110 ps short.
     - Port delays stay literal, the reset and crossing bounds follow ``CORE_PERIOD_PS``, and the flow's ``scan_en`` and
       ``test_mode`` bound stays 941 ps. ``res_ready`` is a named class of ``scripts/grade_report.py``, and the result
       stream slice cuts it.
     - g01 (``res_ready`` -81.1 ps, -36.2 ps with every data cell SLVT), a1 (-12.5 ps after the tree, all data cells SLVT),
       a0 (``scan_en`` meets the fixed bound by 11 to 12 ps), ``make check-slice`` and the bench's abort runs, signoff
       ``slack`` and ``sdc``
   * - G3
     - serious
     - The port-register window shrinks to 41.65 ps, and 1.0 reached 36.4 ps routed (48.3 ps on r10). The latest port
       registers capture the stall chain.
     - The tree is built round the keep-out and balanced on offsets corrected by a global route of the tree, aimed 10 ps
       after the register mean and within 25 ps. The routed window is checked at SS, TT and FF before the ECO.
     - a2 (routed window -12.1 to +29.0 ps at SS, -10.3 to +22.8 at TT, -8.5 to +19.1 at FF), r19 (the balance and the
       window check take the scan chain ends too, 641 registers, -9.1 to +30.9 ps at SS), the window check of every
       flow run, signoff ``clocks``
   * - G4
     - serious
     - Timing repair at 833 ps swaps to SLVT wherever it gains and can pass the 32% cap, and near the cap the ECO has no
       room.
     - Repair runs with SLVT barred. ``flow/vt_assign.tcl`` assigns SLVT on the worst cones at placement up to 24%, and
       ``flow/vt_share.py`` counts the share after every stage.
     - a1 (repair placed no SLVT cell, the pass took setup from -86.7 to -35.2 ps with 2.6%), a2 and a3 (share after each
       stage), signoff's SLVT figure
   * - G5
     - serious
     - The stall chain's data path is about 815 ps over 130 um, so SLVT alone may not find 108 ps. A skid entry that
       holds a posting which lost its grant can be swept out of its window half (R2) or survive an abort (R5), and the
       locked bench cannot gain a case for it.
     - The cut is decided from the first 833 ps report. The chain met timing at placement with the SLVT pass and after the
       tree in every 833 ps run, so no RTL change was made for it, and no skid entry exists. The one RTL change of the
       grade is the result stream slice, whose abort case that the bench does not reach has its own bench.
     - g01 (the chain at -93.0 ps on the released layout, closed by SLVT on its cells in a scratch session), a0, a1 and
       a2 (no failing endpoint on the chain after the tree), the 833 ps path report of the release run

Release 1.2, ECO-ready base
---------------------------

The plan for release 1.2 adds spare cells to the base layers, more hold margin and a fix for the router fault at the
keep-out's edge. Its findings E1 to E7 and how the flow meets them:

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - About 140 spare flops with the clock pin tied low are unclocked registers to OpenSTA. The flow's setup check stops
       placement, and signoff's constraint check fails at both grades. A scan flop as a spare would be chained by the
       stitching and the scan checks.
     - Spare flops are ``DFFHQNx1`` without scan, clocked by ``core_clk`` as sinks of the tree, D tied low and QN open.
       The stitching takes only ``SDFH`` flops.
     - r21 and r22: 180 spare flops are sinks of the tree (``flow/cts.tcl`` stops on one that is not), ``check_setup`` clean in every stage, signoff ``structure``, ``equiv`` and ``constrained`` passed, scan shift through 7,798 chained flops
   * - E2
     - serious
     - Spares placed before the tie-fanout repair get one tie cell per tied pin, and the buffer removal can take the
       spare buffers.
     - Groups go in after tie repair and buffer removal, just before global placement, fixed and do-not-touch with their
       tie nets (``flow/place_tie.tcl``, ``flow/spares.py``, ``flow/place_global.tcl``).
     - r21 and r22: tie repair inserted 136 low and 518 high tie cells as in r19, and the 90 groups bring 1,260 spares with their own 180 tie cells, every spare fixed and do-not-touch in the final block (``make check-targets``), 90 of 90 spare buffers free (``scripts/find_spares.py list``)
   * - E3
     - serious
     - A routed hold aim of 12 ps means hundreds of endpoints on the 1.1 block. At that scale the incremental route
       stopped on untouched nets, and the full reroute took setup at SS from +12.9 to -3.3 ps in r19.
     - The aim is +10 ps at every corner, taken mostly before routing (25 ps functional and 18 ps shift margins after
       the tree and at global route). The routed step repairs what is left at 11 ps, routes only the touched nets and
       stops above 200 endpoints.
     - r21 (global route +17.9 ps, detailed route +8.0 ps, 4 delay cells on SI pins to +11.7 ps, setup unchanged), r22 (detailed route +7.5 ps, 5 cells to +11.4 ps, signoff hold +11.4, +23.4 and +38.3 ps at FF, TT and SS in both modes, setup at 833 ps +10.5 ps), the hold step's endpoint cap
   * - E4
     - serious
     - The M2 fault at the keep-out edge came out of the route stage in both r19 builds. With the full reroute gone and
       the route stage carrying on past violations, an incomplete fix would first show in signoff.
     - The route stage stops on any router violation. The fix counts only when the 1.2 route stage is clean.
     - r21 and r22: the route stage ended with no router violation, and it stops on any
   * - E5
     - serious
     - A rehearsal with ``--only logic,timing`` runs no routing, DRC or LVS check, so a fault on a rerouted net would
       pass. A metal-only change allows no SLVT swap or delay cell, so a reroute that costs setup has no repair.
     - The rehearsal runs ``--only logic,timing,layout,decks``. The ECO script routes only touched nets and stops rather
       than route the whole block.
     - the rehearsal on r22 (``make eco-rehearsal``): 4 nets rerouted in one attempt, no cell moved or added, signoff ``--only logic,timing,layout,decks`` with 22 checks passed and frozen 3 of 3
   * - E6
     - minor
     - The floorplan check wants one placement blockage no further than the next site or row edge, with every
       obstruction equal to it, so a halo as a second blockage or a wider M2 obstruction fails CI.
     - The cause lies in the blockage's west and east edges against the M3 tracks. Both edges move out by one site, and
       the check computes the same edges from the track rule, with every obstruction still equal to the blockage.
     - ``scripts/check_floorplan.py`` fails on the r19 floorplan (west edge 31.212 um, expected 31.158 um) and passes on r21
   * - E7
     - minor
     - 16,250 um2 of cell area on a 17 um grid gives about 56 groups and 790 cells, and a straight 12 um understates wire
       length.
     - A grid of about 15 um (12 by 8 points, 14.51 by 14.58 um). Groups near macros move into the channels rather than
       drop out, which gives more groups than the plan's 72.
     - r20 (7 um shift limit: 321 cells beyond 11 um, worst 13.2 um), r21 (9 um: worst 10.6 um, ``make check-spares`` in CI)

Release 1.3, functional metal-only ECO
--------------------------------------

The plan for release 1.3 adds ERROR, CLEAR_ERROR and REVISION to the 1.2 layout by a metal-only ECO on the spare cells.
Its findings F1 to F9 and how the work meets them are below. The patches, scripts, targets and configurations that they
name stay on tag ``v1.3``, since 1.4 folds the function into the sources.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - ERROR cleared by an accepted START: a configuration write refused while the last query drains sets ERROR, the next
       START clears it, and software that polls after the query reads DONE with ERROR at 0, though the query ran with the
       old weights.
     - START leaves ERROR alone. CLEAR_ERROR (``CTRL`` bit 2) and the core reset clear it, and a refused write that
       carries CLEAR_ERROR sets it.
     - the patched bench (START leaving ERROR set, CLEAR_ERROR in a refused START) on the patched RTL and both netlists
   * - F2
     - serious
     - The common sign-off file carried the locked 1.2 bench as an extra bench, so an ECO configuration that includes it
       would run that bench on the patched RTL, fail its exact STATUS compares on REVISION and then fail the mutants.
     - The base bench's extra runs moved into ``tkm.toml`` and ``tkm_1200.toml``. The ECO configurations have their own
       design files (``eco/design.json``, ``eco/design_1200.json``) and run only the patched bench. CI applies the patch
       first (``make ci-eco1``).
     - CI, and the signoff runs of all four configurations
   * - F3
     - serious
     - The abstract's obstructions come from the routed shapes, so the rerouted nets near the register file change it. A
       comparison with 1.2's abstract fails, or the top keeps 1.2's and may route over the new wires.
     - The ECO'd block has its own abstract ``views/tkm_eco1.lef``, compared by signoff with every build.
       ``scripts/compare_abstract.py`` holds it to 1.2's on size, pins and pin shapes.
     - ``make check-eco1-abstract``, seen to fail on a copy of 1.2's abstract with one pin shape moved by 0.216 um
   * - F4
     - serious
     - A target of one route attempt is missed whenever the planned DRT-1231 retry fires, on a clean final layout.
     - No router violation after at most three attempts, no whole-block reroute, each retry's nets recorded. A retry
       after violations destroys only the nets that the router's report names.
     - r23 (DRT-1231 on an untouched pin in the first attempt, 15 violations after the second; a scratch session that
       rerouted the nets named by the report ended with 0), r24 (one attempt, 0 violations). The scripted violation
       retry has not fired on a real run.
   * - F5
     - serious
     - Committing the ECO'd netlist, parasitics and GDS goes against the deliverable, which keeps them out of the
       repository.
     - The abstract, the models and the mode constraints are committed. ``make eco1-views`` builds the netlist, the
       parasitics and the GDS.
     - the ``[[rebuilt]]`` entries of ``tkm_eco1`` and ``tkm_1200_eco1``
   * - F6
     - minor
     - The patch needs about 20 to 24 cells, not 8 to 15, over three or four groups, and new taps load frozen drivers,
       a ``core_reset_n`` leaf among them, which failed slew in r21.
     - The estimate is 20 to 26 cells. The patch has 28, since every decode input is an inverted QN, in five groups.
       The slew of every driver with new loads is reported, the reset leaf first.
     - r24: reset leaf 14 loads at 111.3 ps, worst new-load driver 208.3 ps (``access_word[1]`` QN, 16 loads), no limit
       violator, signoff ``electrical``
   * - F7
     - minor
     - A non-scan ERROR flop breaks the full scan that the mission asks for.
     - The flop joins the nearest ``core_clk`` chain link through an AOI22 scan mux and a spare inverter on ``scan_en``.
       ``scripts/scan_shift.py`` traces the mux flop.
     - ``make check-eco1-scan`` on the ECO'd netlist, and the check seen to fail with the mux pairs swapped, a wrong
       inverted enable or the chain record one flop short
   * - F8
     - minor
     - ``[frozen]`` compares the ECO with the base rebuilt in the same run, not with the released base.
     - ``scripts/base_digest.py`` holds the ECO's start database to ``eco/base_r22.digest`` (every instance's master,
       place and orientation of r22).
     - ``make eco1-start`` in r24, and the check seen to fail on copies with one cell moved, one master changed and one
       cell flipped
   * - F9
     - minor
     - With the register table only in a patch, the interface specification would not describe the released part. An
       access answered with an error during an APB reset never completes on the bus.
     - ``interface.rst`` describes 1.3 and what differs on 1.2. ERROR is set by every access that the core answers with
       an error, also one that the bus never completes.
     - the patched bench's APB reset run

Release 1.4, power and area recovery
------------------------------------

The plan for release 1.4 takes power and area out of the logic on a new layout with the function of 1.3. Its findings
H1 to H8 and how the work meets them:

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - serious
     - The placement stage removes synthesis buffers and the tree stage adds 10,880 cells, so "cells added after
       synthesis" and a table by cause disagree by about 3,000. The synthesized count also moves by up to 1,152 with
       the RTL text alone.
     - The target counts the cells added after the placement stage, by one script on both blocks. The cause table
       runs from the synthesized count through buffer removal to the final count and sums to it.
     - ``scripts/cell_causes.py`` on r22 (11,113 added, rows summing to 69,280) and on r25
   * - H2
     - serious
     - The chain ends are port registers in ``func``. A reorder after the tree makes new end flops that the port
       balance never saw, and the tree stage's hold cells would sit on the old links.
     - The reorder runs inside the tree stage after the tree is built and before the port balance and hold repair,
       keeps each chain's first and last flop, and rewrites the chain report that the scan check reads.
     - ``flow/scan_reorder.py`` in t4 and r25 (first and last flops and counts held, seen to fail on a wrong count, a
       broken link and a second SI driver), ``make check-scan`` on r25
   * - H3
     - serious
     - Removing repair buffers on paths with slack picks exactly the hold cells. Buffer removal took the core reset's
       tree in r21, and an unmatched ``remove_buffers`` strips every buffer.
     - Buffers are removed only in the placement stage, by name, without the reset nets' buffers, before the port
       buffers, the tree, the hold cells and the spares exist, and slew repair follows. Every later timing repair runs
       with ``-skip_buffer_removal``. Downsizing for power was tried and not kept.
     - ``flow/place_tie.tcl`` (t4, r25: 5,725 removed, 17 kept), trial of ``-recover_power`` on t3
   * - H4
     - minor
     - No run gives a gap from a stage to sign-off hold, since r20 never routed, r22 took r21's tree and the stage
       figures come from two-corner sessions.
     - The loss from each stage to the routed block before the hold step is measured per endpoint at FF alone with
       the sign-off constraints, shift and functional paths apart, and the margins follow from it.
     - ``make report-hold-loss`` on r22 and on r25
   * - H5
     - minor
     - The locked bench misses a gate's reset term and a test enable stuck at 0, so it would pass a gate that is
       open in reset. A gate in front of the lane registers moves the latest port register.
     - Each new gate is a ``tkm_clock_gate`` with the reset in its enable and ``test_mode`` on its test pin, each
       held by an RTL assertion, and none is in front of a port register. The gates were kept after the tree trials
       measured skew and window.
     - made faults caught by the assertions (bench and the ``test_mode`` run), trials t2, t4 and t5, r25's window
   * - H6
     - minor
     - The project's clock report and signoff read skew and insertion differently, so a mixed comparison gains
       about 20 ps by method.
     - Each figure names its measure, signoff's beside the project's, each against r22's.
     - the before-and-after table of r25
   * - H7
     - minor
     - With the 1.3 bench in the lock, tags v1.2 and v1.3 fail the lock check, and main fails it until the fold lands.
     - The fold is the first landing. The tags stay buildable, and their sign-off stands in their run records.
     - commit a3a540c, CI
   * - H8
     - minor
     - The functional ECO script reads files that leave main, and the rehearsal exercises only the metal-only
       script, so "the next ECO starts from a tested route" overstates.
     - The metal-only rehearsal runs on 1.4, the 1.3 ECO scripts stay on its tag, and the violation retry is not
       claimed as tested.
     - not yet: the rehearsal on r25 was stopped during its route to free the machine for sign-off, and stays open
