=============
Design review
=============

The architecture plan was reviewed against the requirements before any design
work, by reviewers who had no part in it. Each finding below was worked through
as a concrete case, and the plan was changed as stated. A second review of the
changed design found five more cases (S1 to S5), and the protocol model two
that changed the interface (M1, M2). The specification, section Changes from
the architecture plan, gives the resulting design. The cases of the flush-epoch
change (E1 to E6) were worked through when its RTL was written. A review of the
release-1.0 hand-off, read from the files of run r14, found six more (R1 to
R6), which release 1.1 fixes, a read-only review of release 1.1 five more
(R7 to R11), which release 1.2 fixes, and a read-only review of release 1.2
five more (R12 to R16), which release 1.3 fixes. A read-only review of
release 1.3 found five more (R17 to R21) and a group of lesser items (R21L) in
the ECO scripts that the 900 MHz grade keeps and in the documents, which are
fixed there. A review of the 900 MHz grade's plan found nine more (R22 to R30).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The kit's SRAM models OR new data into a word and read X without an
       enable. After the reset clear every valid bit is still X, an invalidate
       leaves its way valid, and an install over an old entry stores both keys
       ORed. The lane register files wrap into ORed words too.
     - high
     - Our own models of both macros with plain overwrite, used in every
       simulation.
     - bench runs test=mixed and test=desc_stall, on RTL and netlists
   * - D2
     - An install reads the set at t and writes at t + 2. An invalidate of the
       same blocks reads at t + 1 and clears nothing, so the extent stays
       valid. Two overlapping installs back to back leave two overlapping ways.
     - high
     - A bank performs updates one at a time, and the next update reads only
       after the previous write.
     - bench run test=races (back-to-back updates), message model, pipeline
       model runs read_before_write_install and read_before_write_invalidate
   * - D3
     - A read overlapping a fill in flight gives one miss piece that is trimmed
       in two steps on one lane, so a strided stream runs at half a command a
       cycle with two descriptors a command.
     - high
     - One trim step emits the pending part and the miss part after it on both
       lanes.
     - bench run test=workload, held to 999 commands per 1,000 cycles
   * - D4
     - With the hub at the west end of the central channel, the four banks'
       buses (about 660 wires even when shared) pass a channel of 432 long-wire
       tracks.
     - high
     - The hub sits at the crossing, the banks are turned so that their pin
       corners meet there, and the command record leaves from the west edge.
       The first top placement still had steering at the west edge (605 nets,
       M4 at 96%), so steering moved to the hub. The specification keeps a
       track budget for every channel cut.
     - channel usage report of the top's global placement, in runs/
   * - D5
     - Fill tag 0 is in flight when the core resets. After the clear tag 0 is
       allocated for other blocks, and the old install releases the new fill,
       so tag 0 can be allocated twice.
     - high
     - A fill is released only by an install with exactly its key.
     - bench runs test=core_reset (new fills take old tags first) and
       test=races (live tag with another key)
   * - D6
     - With ``desc_ready`` held low the piece streams fill, a release token
       has no room, the install cannot finish and ``bk_ready`` falls. A
       consumer that waits for installs before taking descriptors deadlocks.
     - high
     - Each bank keeps release tokens in a store of 24, outside the piece
       stream. Accepting an install never waits for descriptor space.
     - bench run test=desc_stall, message model (deadlock), pipeline model
       run tokens_in_stream
   * - D7
     - A read allocates a fill, an invalidate of its blocks finds no way, and a
       second read is made pending on the fill, whose install then writes data
       from before the invalidate.
     - medium
     - An invalidate marks overlapping fills stale, and their installs release
       without writing. Stale marking was later moved to the invalidate's
       arrival (S1).
     - bench run test=races (invalidate of a fill in flight), message model,
       pipeline model run stale_late
   * - D8
     - ``desc_ready`` reaches the sequencer through two registers. With a
       two-entry buffer, a pair sent while ready has fallen for two cycles is
       lost.
     - medium
     - Every partition link uses credits, and the descriptor buffer holds
       DESC_DEPTH pairs against its credit round trip.
     - bench run test=backpressure
   * - D9
     - A register write has its request raised when the core resets. The core
       side leaves reset, sees the request and performs the write during the
       clear, while the master is told ERROR.
     - medium
     - The core half of the bridge answers every request seen in reset or
       clearing with an error and no access. The fabric half holds its request
       until the acknowledge.
     - bench runs test=core_reset and test=fabric_reset
   * - D10
     - Count 0 yields no last descriptor and the order queue waits forever.
       Count 40 overflows the piece offsets. Region 0xFFFFFFFF, offset 250,
       count 10 reads region 0.
     - medium
     - Such commands get one error descriptor and no lookup.
     - bench run test=malformed
   * - D11
     - Software changes the epoch while a fill is in flight. A read is trimmed
       against that fill and gets data from before the flush, and the fill
       installs with the new epoch.
     - medium
     - A software procedure, revised in S4. The sequencer cannot change in the
       ECO, because its pins are frozen.
     - ECO bench tests (eco/tb.patch)
   * - D12
     - At 40 x 118 um less two macros, 54% leaves 2,245 um2 for cells, and
       18,000 cells at 0.14 um2 need 2,520 um2.
     - medium
     - The outline follows from the cell area and is frozen at RTL freeze
       (plan 49.3 x 129.6 um, 51%).
     - utilization check of the layout on the sequencer
   * - D13
     - At 175 x 100 um the macro row with 10 um channels takes 173.8 um of
       the width and leaves no room for keep-outs, and channel rows narrower
       than 14 um get no taps.
     - medium
     - 12 um pin channels, 1 um keep-outs, taps placed by script, and the
       height from the cell area (plan 181.8 x 106.9 um, 48%).
     - utilization and tap checks of the layout, sign-off placement check
   * - D14
     - The latency table missed the trim register, so the total is 13 cycles,
       not 12.
     - low
     - 13 cycles, with three to spare against the limit of 16.
     - the reference model's fixed-latency check in every bench run, and
       bench run test=workload (largest latency, held to 16)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - An invalidate travels to the fill table in order with the lookups, so
       an install sent after it can reach the table first, get write 1 and
       store data fetched before the invalidate.
     - high
     - Fixed: fills are marked stale when the invalidate arrives on the update
       link.
     - model run stale_at_trim (fails without the fix), pipeline model run
       stale_late (fails with the mark a cycle late), bench runs test=races
       and test=desc_stall (install behind the invalidate of its fill with
       the lane queues full)
   * - S2
     - Data fetched for a miss without a fill tag, or for a miss from before a
       core reset, is installed after an invalidate of its blocks and restores
       stale data.
     - high
     - Settled as a backend rule (interface, Rules for the backend).
     - model runs install_untagged and install_old (fail without the rule),
       bench run test=races (untagged miss installed after an invalidate, the
       case the rule forbids)
   * - S3
     - A pending descriptor can leave after its fill's install was accepted,
       and a user that drops the completion at the install waits forever.
     - medium
     - Settled in the interface (Rules for the descriptor user).
     - model run drop_tag (fails without the rule), pipeline model run
       token_early (fails when a release overtakes a lookup that read the set
       before the install's write, R3), bench run test=fill_table (reads
       around a fill's install)
   * - S4
     - A zero fill count does not make an epoch change safe. Installs without
       a fill tag are not counted, and a command in flight can allocate a fill
       after the count was read.
     - medium
     - Settled by the software procedure of the ECO revision (interface, Flush
       epoch).
     - ECO bench tests (eco/tb.patch)
   * - S5
     - A reset synchronizer asserts its output asynchronously, so synchronous
       resets fed from it change at an untimed moment.
     - medium
     - Fixed: two plain flops after each reset synchronizer drive every
       synchronous reset. The core reset's second flop is one a region, so
       every region leaves reset in the same cycle.
     - setup and hold of the reset paths at sign-off, bench runs
       test=core_reset (port checks from the fourth edge, first transfers
       after the clear, a reset between two edges while each bank sends
       beats) and test=fabric_reset

Protocol model
==============

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - M1
     - A fetch is open at a core reset. After the clear the same read gets the
       same fill tag with the same key, and the old install arms the new fill,
       writes the index and frees it before its own install. The key match in
       the release cannot tell the two fills apart.
     - high
     - Settled as a backend rule: no install for a miss from before the end of
       the last core reset, which the backend takes from ``core_rst_n``.
     - model run install_old, bench run test=core_reset (old installs after
       the clear, judged by the reference model)
   * - M2
     - The block gives no completion for an invalidate, so the host cannot
       tell when reads stop returning the old data.
     - medium
     - Settled in the interface as a bounded window: the fill table within 16
       cycles of the transfer, the index within 256. The host completes the
       write after that.
     - bench run test=races (invalidate of a fill in flight, then a read 16
       cycles later), version window of the reference model in every run

ECO revision
============

The flush epoch changes the bank's way check, the top's registers and the
wiring between them. D11 and S4 are settled by the software procedure, and the
cases below by the RTL change.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Software flushes by writing EPOCH, but the way check ignores the stored
       epoch, so every entry written before the change still hits.
     - high
     - Each way check compares the entry's epoch with the bank's ``cfg_epoch``
       register, and a way hits only when they are equal.
     - ECO bench tests (eco/tb.patch)
   * - E2
     - The top keeps the base revision's tie of ``cfg_epoch`` to 0. Installs
       after a flush write epoch 0 and never hit under the new EPOCH.
     - high
     - EPOCH drives the four banks' ``cfg_epoch`` pins, and the bank writes
       its pin register into every install, as in the base revision.
     - ECO bench tests (eco/tb.patch)
   * - E3
     - The epoch compare placed after the key and overlap check adds a stage
       to the SRAM read path, which has 900 ps with only 60 ps kept for it.
     - medium
     - The compare runs beside the overlap compare and adds one input to the
       hit's AND. The worst hit path keeps 160 ps before repair (135 ps in the
       base).
     - synthesis of the ECO bank (``make synth-eco-erc_bank``), setup at
       sign-off of the ECO layout (not run yet)
   * - E4
     - The way choice and the clearing of an install also require the epoch.
       An older-epoch way of the same key and blocks is then neither replaced
       nor cleared, and it hits again if its epoch value comes back.
     - medium
     - Update match, free ways and the parity count ignore the epoch, as the
       interface's Install section states.
     - ECO bench tests (eco/tb.patch)
   * - E5
     - EPOCH is not reset with the core. Software that counts epochs from 0
       after a core reset later writes the value that EPOCH still holds, and
       that flush changes nothing, so entries written since the reset keep
       hitting.
     - medium
     - EPOCH is reset by the core reset's west stage, like CTRL, to 0.
     - ECO bench tests (eco/tb.patch)
   * - E6
     - The change adds a pin to a partition, whose pins are frozen with its
       layout.
     - high
     - The compare uses the bank's existing ``cfg_epoch`` pins, and the
       sequencer does not change.
     - ``make eco-ports`` (the partitions' ports against the base revision's),
       which ``make test-eco`` shows failing on an added bank port

Release 1.1 review of the hand-off
==================================

The review read the hand-off, reports and records of release 1.0 (run r14)
and ran nothing. The constraints, the ECO stage and the documents change for
release 1.1, and its release run shows each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each partition takes 20 ps of hold credit on every link input, as if
       the launching top register were clocked at the mean, but the top's
       registers are clocked up to about 24 ps ahead of it and the bank's
       ``cfg_epoch`` pins are held by tie cells, so an input can change at
       the pin earlier than the partition's hold was signed off for.
     - high
     - The 20 ps credit is now derived from flat timing at the fast corner,
       where the earliest link input reaches a bank 28.2 ps and the sequencer
       56.1 ps after its mean clock (specification, section Timing budgets),
       and flat timing fails when any instance's earliest link input comes
       before the credit.
     - flat timing of each release run (input hold credit table), and
       ``make test-flat-timing`` with 60 ps planted in the bank's
       constraints
   * - R2
     - The delivered SDCs leave out the SRAM and register-file input slew
       limit, which the layout flow sets, and the top's SDC leaves out the
       macro derates, so the chip's block timing of a partition and its flat
       timing of the top time the typical-only macros at typical speed and
       their inputs unchecked against the tables.
     - high
     - Each partition's SDC carries ``set_max_transition 200`` in both modes,
       and the top's the macro derates, which apply only when it is timed
       flat. The integration notes say which SDC serves which timing.
     - the hand-off SDC check and flat timing of release run r17
   * - R3
     - The ECO scripts repair only below zero slack with no margin, while the
       base keeps 10 and 5 ps (bank) and 20 and 6 ps (top) of setup and hold
       margin, so an ECO that ends at +1 ps in the flow would be accepted
       unrepaired.
     - medium
     - The ECO's repair keeps the base's setup and hold margins.
     - run records r15 and r16 (the margins on the release-1.0 layouts) and the ECO
       of release run r17
   * - R4
     - Figures of the README and the integration notes have no run behind
       them or disagree: the ECO top's shift setup, the top's mean clock
       arrival (324.9 against 342.7 ps), the bank's insertion delay (about
       224 against 188.3 ps), and targets of the specification that the
       results tables leave out.
     - low
     - Every figure names its run and report, each mean is defined where it
       is used, the specification takes the measured 188.3 ps, and the
       tables list every target.
     - the README's figures set against the reports of release run r17
       (run record r17)
   * - R5
     - The integration notes say only that shift runs with ``scan_en`` and
       ``test_mode`` at 1, while the constraints take both clocks as pulsed
       at one 10 ns edge and ``scan_en`` as changing after it, so a chip
       tester may pulse the clocks apart or move ``scan_en`` at the edge
       outside the timed window.
     - medium
     - The integration notes state the phase rule and the ``scan_en`` window
       with the margins of the shift timing.
     - the shift timing of release run r17
   * - R6
     - Sign-off counts 759 nets routed again at the ECO top against 381
       changed by the script, and 218 against 201 at the bank, because the
       ECO frees whole clock-leaf nets for its new flops. The frozen check
       compares cells, places and sinks, not wires, so base wires can change
       unseen.
     - medium
     - The ECO's route step holds the wires of every net that the patch
       does not need, and routes only the patch's nets and those freed
       where held wires shut in a new cell's pins.
     - run records r15 and r16

Release 1.2 review of release 1.1
=================================

The review read the scripts, reports and documents of release 1.1 (run r17)
and ran nothing. Release 1.2 fixes each case, and runs r18 (the working
build) and r19 (the release run) show the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7
     - When the held route fails, the ECO prints one line and runs a free
       ``detailed_route``, and nothing compares the routes, so the count of
       nets routed again comes out too low. The blockage trial of run r16
       fell back in this way. On a base where the held route fails,
       ``make signoff`` passes with trunks and other nets moved.
     - high
     - A failed held route stops the stage, and ``ECO_FREE_ROUTE=1`` asks
       for the free route by name. ``eco/route_diff.py --check`` runs in the
       checks of the fix and of the ECO, and fails on any changed clock net
       and on any changed net that the script neither routed nor freed.
     - ``make test-held-route`` (a fix stage allowed no attempt stops),
       ``make test-route-check`` (a hand-drawn layout with a clock net and a
       signal net moved fails), and the route checks of runs r18 and r19
   * - R8
     - The ECO top's clock arrives a median 18.0 ps later at SS and 12.3 ps
       at FF than the base's (run r16), its hold fell from +11.6 to
       +6.1 ps, and the integration notes still say that both revisions
       drop into the same place. New wires lay beside the held trunks on
       M5 to M7, and the new EPOCH flops joined a leaf, whose net was
       routed again.
     - high
     - The EPOCH flops take the places of spare flops, which hang on core
       clock leaves already, so no clock net is routed again, and the fix
       routes on M2 to M4. Release 1.2 left the case open: its ECO top routed
       on M2 to M6 and its clock still came a median +11.0 ps late at SS
       (run r19). Release 1.3 measures the cause and closes it (R13 to R15
       and run r20): the held route obstructs the free track next to the
       clock wires on M4 to M6, though not beside vias, M3 or stretches
       under two pitches (R21L). The clock comparison fails where the median
       moves by more than 3 ps or any pin by more than 10 ps, at SS or FF.
     - the clock comparisons of runs r18 to r21 (fixed base against
       release 1.1, ECO bank and top against the fixed base), ``make
       test-clock-shift``
   * - R9
     - The release-1.1 commit 79f46b1 carries the release-1.0 outline and
       figures in the README and integration notes. The corrected documents
       came after it (6e4d6d0, 8234ace).
     - low
     - The README names 8234ace as release 1.1's documents over the code
       of 79f46b1. From release 1.2 on, the commit named as the release
       holds the documents that the release run's figures were checked
       against, and the record shows that only documents changed between
       the built commit and it.
     - run record r19
   * - R10
     - The spare flops have D, SE and SI tied, and both the layout check's
       scan item and the scan shift check leave out every flop named
       ``spare_*``, whatever it is connected to. A fix that used a spare
       flop would put an unscanned state bit into a full-scan block, and
       both checks would pass.
     - medium
     - A spare flop is left out only while its D is tied low. On these masks
       a used spare flop stays out of scan, and the plan (section Spare
       cells) says that a new base should stitch the spare flops into the
       chains with D tied. The metal fix uses no spare flop. The ECO's EPOCH
       flops, which take spare flops, join the chains. On the 900 MHz grade
       every spare flop stands on a chain with only D tied, and both checks
       hold every spare flop, used or not, to a chain.
     - ``make test-layout-check`` (cases ``spares_off_chain`` and
       ``spares_used_off_chain``: spare flops off the chain fail the scan
       item) and ``make test-scan-shift`` (fault ``spare``: a spare flop
       taken off its chain); run r26 for the grade's layouts
   * - R11
     - Flat timing compares the earliest link input with the mean early
       clock arrival over every register of the instance, while the
       constraints count the credit from one reference register, and
       partition-alone timing sees none of the top tree's spread.
     - medium
     - Flat timing also times each partition alone at FF on its own
       netlist, parasitics and constraints, and lists, endpoint by
       endpoint, every link-input endpoint whose hold slack alone is more
       optimistic than flat. The credit cannot change on these masks
       without hold cells, so any such endpoint is listed in the README and
       the integration notes for the next base.
     - flat timing of runs r18 and r19 (link-input hold table), ``make
       test-flat-timing`` (a cut and a missing listing fail)
   * - R12
     - Once ``signoff/pending`` has a row ``eco_clock_shift`` or
       ``eco_input_credit``, the clock comparison and the ECO's flat timing
       exit 0 on any failure, so a +50 ps shift passes as +11.0 ps does.
     - high
     - A pending row of our own checks ends with its figures, each of which
       grows as the result gets worse. The check reads them with
       ``checks/pending.py`` and fails when a new figure is more than 0.5 ps
       worse, printing both, or when the row gives none. The flat timing
       check also fails on any fault other than an input hold credit.
     - ``make test-pending-figure`` (a worse shift, a worse credit, a row
       without figures and another flat fault fail)
   * - R13
     - The bank's metal fix cuts every signal mask, M1 to M6 and V1 to V5:
       the held route lays each touched net again whole, and 10 of them ran
       on M5 or M6 (run r18). Its sign-off configuration holds no layer.
     - medium
     - The patch gates the enable term at the enable gate's input beside
       it, so the long enable wires to the SRAM pins keep both ends and are
       not touched. A touched net with wires above M4 keeps them: the stubs
       to its lost pins are cut, and its new pins are routed as a branch to
       its kept wire on M2 to M4 (``eco/branch_wire.py``). The fix cuts V1
       to V3 and M2 to M4, and sign-off's frozen layers hold V4 to M6.
     - sign-off of the fixed bank (frozen layers), mask table of run r20
   * - R14
     - Documents disagree with the runs: the README's open items give the
       ECO top's shift as about 13 and 9 ps against +11.0 and +6.7 ps, R8
       says the ECO top routes on M2 to M4 and calls the case fixed, the
       ECO settings keep the bank's layers because its clock moved less
       than 3 ps (it moved +4.9 ps), release 1.2 is named only as the
       commit that adds r19, r19 has a garbled sentence, the run table has
       no row for r19, and the README leaves out the ECO revision's
       link-input endpoints that are more optimistic alone.
     - low
     - Every figure names the run whose reports give it, one set in every
       document (R20 corrects those that no run gave). The README names each
       release by its commit hash, and the run table has a row for every run
       record.
     - run record r21 (release 1.3), README
   * - R15
     - ``eco/route_diff.py`` computes the nets removed from the base but
       never judges them, drops a clock pin that is missing from the new
       layout without a word, and bounds only the median shift.
     - medium
     - A removed net fails unless the ECO's record of removed nets lists
       it, a missing clock pin fails unless the record of renamed spare
       flops maps it, and the largest shift of any one pin is bounded by
       10 ps at each corner beside the median's 3 ps.
     - ``make test-route-check`` (case ``removed``), ``make
       test-clock-shift`` (cases ``pin``, ``spare_lost``,
       ``spare_renamed``)
   * - R16
     - The mutant rules of the fix and the ECO count a mutant caught when
       any run fails, a compile error or the time-out included.
     - medium
     - A mutant is caught only by a run that compiled and ended with a
       failed check of the bench, which its verdict names. A compile
       error, a crash, a time-out or a run without the bench's verdict
       fails the rule. Every mutant of both rules is still caught.
     - ``make test-mutant-rule`` (a mutant that does not compile and one
       that hangs are both refused), ``make fix-mutants eco-mutants``

Release 1.3 review
==================

The review read the scripts, reports and documents of release 1.3 (run r21)
and ran nothing. The cases lie in the scripts that a later ECO on the 900 MHz
grade's routed databases uses, and in the documents. Each fix has a planted
case that fails on release 1.3's script where one exists.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - ``eco/route_held.tcl`` keeps the nets that keep their wires in a
       dictionary ``kept`` and reuses the name for the list of each net's
       shapes, so the test that holds them is always false. A kept net with a
       shape in a freed area is destroyed and routed whole in the scratch
       session, and its original wires are then laid back beside wires routed
       without them.
     - high
     - The dictionary and the list have names of their own, and a kept net,
       like a clock net, is never freed.
     - ``make test-held-kept`` (on a small layout a kept net across a freed
       area stays held with its M5 wire while a signal net there is freed;
       release 1.3's script frees both)
   * - R18
     - ``eco/branch_wire.py`` drops every mark within 0.1 um of a branch's
       pin, whatever its type, so a branch that ends beside its wire counts
       as joined. It splits kept segments only at points on their centre
       line, so a branch landing off it stays a piece of its own at
       extraction, and it leaves the wiring that led to a cut pin as a dead
       end. Release 1.3's fixed bank carries two dead ends on the nets of the
       fix, 34.3 um of wire and 24 vias, each through M5 (``_04015_``
       25.2 um, ``_04304_`` 9.1 um, run r21). Run r20's "0 antenna faults"
       checks nothing, because the kit's LEF has no antenna rules and sign-off
       reports antenna as not applicable.
     - medium
     - A join counts only where a short of the two nets overlaps the pin, and
       only the marks that touch such a short vanish. A landing off the centre
       line gets a jog to it. Dead ends are trimmed after the cut and after
       the join, and the joined net is walked through its segments and vias:
       the stage stops unless the driver and every pin form one piece. Run
       record r20 drops the antenna sentence and lists antennas as unchecked.
     - ``make test-branch-wire`` (marks beside a pin, a dead end, a landing
       off the centre line without its jog and a branch beside its wire
       fail; release 1.3's filter passes the marks), ``branch_wire.py walk``
       on run r21's fixed bank
   * - R19
     - R16 was closed on a run that was not made: the ECO's mutants were in
       neither ``make signoff`` nor ``make ci``. The planted hang case
       accepted a time-out before the bench started, which a slow compile
       gives too, and nothing showed that the bench fits its time-out.
       ``eco-unsafe`` had no time-out and no caller, and the ECO's mutant
       rule took a patch that applied at an offset or with fuzz.
     - medium
     - The ECO's mutants join ``make signoff`` and ``make ci``. The hang case
       must time out during the run, and the first run of each rule passes
       unmutated inside the same 20 s before the mutants run.
       ``eco-unsafe`` runs each case under ``ECO_SECONDS`` and judges it as
       the mutant rules do, and ``eco-mutants`` runs it first. The ECO's
       mutant rule refuses a patch that does not apply exactly.
     - ``make test-mutant-rule``, ``make eco-mutants``, ``make ci``
   * - R20
     - Figures that no run gives. The README labels as run r21 the fixed
       base's largest clock pin shifts (+0.11 and +0.26 ps), which that run
       prints but its record did not quote, and the bank's spare spread after
       the fix (29.2 um), which was release 1.1's figure. The README and the
       integration notes give 0.7 ps, +16.4 ps and the ECO revision's
       insertion delays (184.6, 121.8, 143.6 and 282.1 ps) as run r20, which
       holds none of them, and R14 said that every figure is taken from the
       release run.
     - low
     - The integration notes take each figure from the reports of run r21
       (0.7 ps and +16.3 ps at the link inputs, a top ``core_clk`` insertion
       delay of 281.8 ps), the record of run r21 quotes those report lines,
       and R14 says that each figure names its run. The README's items of
       release 1.3 take the same lines.
     - run record r21, section Further figures
   * - R21
     - The clock comparison took one pending key for both levels, so a row
       written for the top's shift held any shift of the bank open as well.
     - medium
     - Each level has a key of its own (``eco_clock_shift_erc_bank``,
       ``eco_clock_shift_ozieri_erc``).
     - ``make test-pending-figure`` (rows for the top, under the shared key
       and the top's own, hold the top's late list open and fail the same
       list at the bank)
   * - R21L
     - Lesser items:

       * ``eco/route_diff.py`` passes a removed clock net that the ECO's
         record of removed nets lists, though the clock tree is frozen.
       * The flow's README and the integration notes say that the keep-out
         guards every clock wire. It guards M4 to M6 wires only, with no
         vias, no M3 and no stretch under two pitches.
       * The ECO top's sign-off configuration exempts every ``spare_sdff_*``
         from the frozen checks, where the ECO takes eight.
       * ``eco/branch_wire.py``, ``eco/clock_load.py`` and
         ``eco/mask_diff.py`` open with summary headers.
       * Run record r20 quotes a router message.
       * The run table labels the bank fix's pre-route +2.4 ps as final.
     - low
     - A removed clock net fails, listed or not. The documents state what the
       keep-out guards. The configuration lists the eight spare flops by name.
       The headers are gone. The message stands in the tools' log excerpts
       and the record cites it in words. The run table labels the row as the
       patch before routing.
     - ``make test-route-check`` (case ``listed``: a removed clock net that
       the list names fails)

Review of the 900 MHz grade's plan
==================================

The specification's sections Timing budgets and The 900 MHz grade were given,
with the requirements and the grade's targets, to a reviewer who had no part
in them. It worked the SRAM read stage, the trim-and-allocate loop, the top's
channel wires, a partition's port paths at 1.111 ns and the hold that more SLVT
asks for, on release 1.3's layouts timed at 1.111 ns (run r22), with its own
lookups in the kit's Liberty files. Its channel and port-split cases held: the
longest channel run takes 191 to 341 ps repeated, against the 671 ps that a
link between two partitions leaves the top (R36), and the
bank's lookup input and the sequencer's descriptor output keep +57.6 and
+51.9 ps at the 200/871 ps split. The faults it showed, and what the plan now
says, are below. The grade's first layouts (run r23) came after the review.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The way check (E4) needs 108 ps out of release 1.3's 705 ps, but 22 of
       the worst path's 25 arcs are already SLVT, and its slot adjust is a
       16-stage ripple carry of FAx1 cells, which come in one size. Repair and
       SLVT recover about 16 ps of the 47.9 ps that the path misses by.
     - high
     - The change held ready is an 8-bit add of the offset into the slot's low
       byte whose carry selects a precomputed ``slot[27:8] + 1``. Synthesis at
       1.111 ns built a faster adder: run r23's bank keeps 80.7 ps on the slot
       registers with 565 ps of cells, so the RTL stays as it is.
     - run r23 (``make cycle`` on the grade's bank, group E4)
   * - R23
     - The 60 ps kept for the epoch compare sat on the slot registers, which
       the compare never reaches. It gates the hit registers, which had 33.6 ps
       at 1.111 ns in run r22, and one more AND input costs 5.7 to 13.2 ps, a
       separate AND2 level 27.7 to 42.5 ps.
     - medium
     - The 60 ps are kept on every way check endpoint. Run r23 gives the hit
       registers 102.2 ps.
     - run r23 (``make cycle``, the ``hit_q`` endpoints of the bank)
   * - R24
     - The loop change of the first plan (compare against the table as it
       stood, bypass the newest entry) leaves the worst endpoints of run r22
       untouched: the trim cursor (-98.9 ps) and the command queue's pop
       (-93.1 ps) do not pass through the table's write. The plan also gave
       the loop 1,020 ps in one place and 1,025 ps in another, and left out
       E9 and E11.
     - high
     - The plan budgets E9 (1,014 ps), E10 (1,024 ps) and E11 (1,027 ps)
       apart. In run r23's layout the cursor and pop cones met the period,
       and the one miss left was the enable of a fill entry's clock gate
       (-8.1 ps in the flow). The RTL change now ends the loop at register
       inputs: the cursor keeps its end and adds one behind the register, the
       queues' gates open whenever a load is possible, and the entry's gate is
       enabled from registers. The sequencer places at +68.1 ps and ends at
       +11.4 ps in the flow (run r24).
     - runs r23 and r24 (the sequencer's sign-off timing)
   * - R25
     - A table write delayed by a cycle with a one-entry bypass changes the
       behaviour. With two grants in one cycle (the last piece of region r and
       the first of r + 1) the next command sees one fill, gets a miss, and
       takes the same tag again. A fill allocated at t and invalidated at t + 1
       is not yet valid, so it is not marked stale, and its install later
       writes data from before the invalidate. ``fill_count`` lags a cycle at
       a port.
     - high
     - The change keeps the valid, stale and armed bits, the newest-fill marks
       and ``fill_count`` exact in the loop, fed by one-hot vectors of both
       grants, so the free search, the stale mark and the count see both
       fills at once. Only the keys and range are written a cycle late, and in
       that cycle the table forwards the range from the trim register and
       compares updates and the next command's key against a copy of the last
       command's key, for both grants. Release 1.3's sequencer run beside the
       changed one in the full bench (14 tests and 10 seeds) differs at no
       output bit in any cycle.
     - the locked bench's runs (test=fill_table and test=races among them),
       the sequencer benches of ``tests/bench/`` (forwarding after an
       allocation, split keys on every entry) and the sequencer's mutants
   * - R26
     - The top's command and backend ports miss by 41.9 and 56.8 ps in run
       r22, and the plan put the whole miss on the port registers' clock
       offset. Of the 53.2 ps skew on the command port 21.7 ps is the offset
       and 31.4 ps the early and late derate between the reference register and
       the port register, which no tree removes. Moving the leaves to the mean
       leaves -21.2 and -30.8 ps.
     - high
     - The input cones are budgeted at 503 ps (command) and 386 ps (backend)
       inside, and close by sizing and SLVT. Run r23's top ends at +75.4 ps in
       the flow.
     - run r23 (the top's sign-off timing, port groups ``cmd`` and ``bk``)
   * - R27
     - More SLVT shortens the hold side. At FF an SLVT scan flop's clock to
       output is 27.6 ps against 41.4 ps in RVT, so one launch register of a
       link input going to SLVT takes 13.1 ps of the 20 ps input hold credit,
       whose measured margin was 8.2 ps, and an all-SLVT path into an SRAM
       input leaves 55.4 ps against its 60 ps hold need.
     - medium
     - The plan names the registers that should stay out of SLVT, and the
       flow does not yet hold them. Flat timing fails where a link input comes
       before the credit, and sign-off times hold at FF.
     - ``make flat-timing`` (run r23: earliest link input 23.2 ps after its
       mean clock), sign-off's hold at FF
   * - R28
     - The channel table ignores the top's own M6 straps, five in each
       11.88 um channel, which take about 28 of its M6 tracks. The west arm is
       then at 71%, not 66%.
     - low
     - The plan states the capacity net of the straps.
     - the global route's channel report (``grt_channels.rpt``)
   * - R29
     - The plan quoted the top's smallest flat link slack as 244.8 ps (the
       sequencer's update link), where the bank's cfg link has 171.2 ps, which
       leaves 121 ps after the 50 ps given to the partitions.
     - low
     - The plan quotes 171.2 ps and the margin left.
     - run r22 (``build/cycle/ozieri_erc/summary.rpt``, port groups)
   * - R30
     - The usable-period paragraph took 45 ps of late derate off a budget that
       is defined with the derates, and reached 990 ps where its own table
       gave 1,000 and 1,020 ps.
     - low
     - The usable period is 1,111 ps less uncertainty, setup and the measured
       net skew, 997 to 1,025 ps on run r22's paths, one figure a group.
     - run r22

Review of the grade's first part
================================

The review read the scripts, make files, configurations and records of the
grade's first part (runs r23 to r26, main at ``574a9e5``) and ran nothing. It
did not read ``eco/branch_wire.py``, the planted cases in ``tests/cases/``, the
spare-flop splice, the floorplan and power-grid scripts or the interface
specification. It found no behavioural fault in the sequencer's loop change.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - Since the fold, ``make signoff`` ran the base and its own checks only.
       The ECO revision's layout, sign-off and checks (``signoff-eco-ozieri_erc``,
       ``eco-checks``, ``eco-own-checks``) had no caller, no pending row said
       that the revision was open, and ``runs/signoff.csv`` kept its rows at
       1.25 ns.
     - high
     - ``make signoff`` lays the flush epoch on the routed base, signs off the
       ECO bank and top, and runs their checks and ``release-checks`` (the ECO
       cell count, ``test-clock-check``, ``test-link-credit``).
     - the release rehearsal, run r30 (``make -j2 signoff RELEASE=1`` from a
       clean checkout), and the ECO sign-offs of run r29
   * - R32
     - The directed sequencer benches are extra benches, which count only
       outside a release, so a release run fails the sequencer's mutants (24 of
       30 in run r23), and no figure showed the control draw by the design's
       own bench. The README's 23 of 30 was in no run record.
     - high
     - The sequencer's directed tests are tasks of the design's own bench in
       ``tb/erc_tb_grade_tests.svh``, run from a copy of the locked bench that
       ``tests/bench/locked_bench.patch`` extends by test names and one include
       (added lines only). With that copy as the design's own bench the
       sequencer's draw is 26 of 30 and 20 of 20; until the lock takes the
       patch a release counts 23 of 30. The copied drivers in ``tests/bench/``
       are gone.
     - run r29 (every level by the design's own bench, before and after the
       patch), ``make test-grade-bench`` (in CI)
   * - R33
     - The README called the bank signed off at the grade from run r26, a
       working build whose top was rebuilt from its route stage with
       ``make -o``, while no clean ``make signoff`` had run.
     - medium
     - The README says "SIGNOFF PASS in the working build of run rNN" until a
       clean ``make signoff`` passes at every level, and names the run of each
       figure.
     - README, section Status
   * - R34
     - The route stage counted other nets' wires within the trunk rule's
       spacing and the router's taper warnings, but failed only on unruled,
       unrouted or missing trunks. At the top 34% of the trunk wire ran off
       M5 and M6, where the rule did not hold, and the ECO top routes on M2 to
       M4.
     - high
     - The route stage fails on any wire of another net within the rule's
       spacing of ruled trunk wire, on a router warning about the rule unless
       it gives 0.0 um of taper, and on a rule that no longer keeps the next
       track free. The top's rule covers M4 to M7. Clock buffers and gates at
       the top keep three sites free on each side, since a trunk into a hub
       clock gate tapered beyond its pin, and the top's clock pins keep 1 um
       free of other pins.
     - ``make test-trunk-rule`` (in CI), run r28 (``route_trunks.rpt`` of every level)
   * - R35
     - The link ports' comments justified the 20 ps credit with a link input
       28 ps after the mean clock, where runs r23 and r26 measured 23.2 and
       19.6 ps. Run r26's 25.5 ps rested on 97 hold cells placed from an
       estimate 3.4 ps off flat timing, and the procedure stopped without a
       word after three cells on a pin. R27 was not in the flow.
     - high
     - The comments give the measured figures. The flow keeps the partitions'
       port registers, the SRAM-input registers and the top's link-launch
       registers out of SLVT, and the final layout check fails on one in SLVT.
       A credit stage of the fast corner alone takes each partition's mean
       clock as flat timing does (equal to it on run r26's top), fails on a
       pin still short after four cells, and the final stage fails where setup
       through a lengthened pin is negative.
     - ``make test-link-credit``, ``make test-layout-check`` (cases
       ``slvt_barred`` and ``slvt_barred_missing``), run r28 (credit stage against flat timing)
   * - R36
     - The configurations said that the partition keeps 200 ps of the usable
       1,071 ps "and the rest is the top's wire", but the 871 ps outside one
       partition include the far partition's own 200 ps, so a link between two
       partitions has 671 ps of top wire.
     - low
     - The configurations' notes and the plan state 671 ps.
     - the plan, section The 900 MHz grade
