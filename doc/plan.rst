========================
Ozieri-ERC specification
========================

Ozieri-ERC is the extent read-cache index of the block-storage DPU, built in
ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Releases 1.0 to 1.3
ran at 800 MHz, and the 900 MHz grade keeps their behaviour at every port
cycle for cycle (section The 900 MHz grade). A command looks up
one or two of four index banks, a sequencer trims the misses against the fills
in flight, and the descriptors leave two per cycle. The interface
specification gives what is seen at the ports and registers.

The block is hardened at three levels. The RTL of releases 1.0 and 1.1 was
frozen at commit ``c0e17fb`` (Floorplan, Outlines at RTL freeze, gives the
outlines), and the grade's RTL is that RTL with the bad-parity scrub and the
decode error of releases 1.2 and 1.3 folded in and the sequencer's loop ending
at register inputs. The grade's RTL is frozen at commit ``9c3300c`` (section
The 900 MHz grade gives its outlines). A later change to ``rtl/``
needs a reason from a report, a review or a failing test, named in its
commit. The cell figures in the table are the plan's estimates.

=========  ==============  ======  ==========================  ===========  ==========================
Level      Module          Placed  Own cells (estimate)        Utilization  Macros
=========  ==============  ======  ==========================  ===========  ==========================
bank       ``erc_bank``    4       22,000                      50%          8 x fakeram_256x128
sequencer  ``erc_seq``     1       18,000                      54%          2 x fakeregfile_128x64
top        ``ozieri_erc``  1       11,000                      channels     the five partitions
=========  ==============  ======  ==========================  ===========  ==========================

The top instantiates ``u_bank0`` to ``u_bank3`` and ``u_seq`` without parameter
overrides, so every size is a constant of ``erc_pkg``. Ways per set (``WAYS``)
is the sizing parameter, planned 8 and accepted from 6 to 8. SRAMs, clock gates
and synchronizers are instantiated only through the wrappers
``erc_sram_way``, ``erc_sram_lane``, ``erc_clock_gate``, ``erc_sync`` and
``erc_reset_sync``.


Data flow and pipeline
======================

1. The west-edge command port checks a command for errors and splits it at the
   region boundary on the pin data, and its buffer takes it (E0). Steering at
   the hub hashes each part to a bank and a set and loads the lookup registers,
   while the west edge loads the command record (E1).
2. Each bank reads the set from all eight ways at once, checks and clips every
   way, ranks the hits by start, scatters them into block order and fills the
   gaps with miss pieces. It returns up to two pieces a beat.
3. The hub merges the beats of the command's one or two banks, first region
   first, pairing the last single piece of one bank with the first piece of the
   other.
4. The sequencer trims each miss piece against the fill table, allocates new
   fills and emits up to two descriptors a cycle through its two lane queues
   to the west-edge descriptor buffer.

Installs and invalidates enter on the east edge, pass the drop check, visit
the sequencer's fill table, which returns a verdict, and only then go to their
bank.

The latency is fixed at 13 cycles (the limit is 16). Edges are counted from the
command's transfer edge E0.

=====  ===========================================  =================
Edge   Register                                     Place
=====  ===========================================  =================
E1     lookup registers, command record             hub, north-west
E2     bank input pin register                      bank
E3     SRAM samples the address                     bank macros
E4     way check and clip                           bank pin channels
E5     rank                                         bank logic band
E6     scatter and gap fill                         bank logic band
E7     bank output pin register                     bank
E8     merge                                        hub
E9     sequencer input pin register                 sequencer
E10    trim and allocate                            sequencer
E11    sequencer output pin register                sequencer
E12    west-edge descriptor register                top south-west
E13    first descriptor transfers (desc_ready 1)    port
=====  ===========================================  =================

Inside the bank E2 to E7 are five edges, inside the sequencer E9 to E11 are two,
and the lane queues are bypassed when empty. The three spare cycles are kept
for transport registers that closure may need. Any such register moves every
later edge by one and changes the latency in the interface specification.


Partition links
===============

Every link between partitions is registered at both ends and uses credits. The
sender's counter starts at the link's depth after reset, the sender sends only
with a credit, and the receiver pulses its credit output for one cycle each
time it frees a buffer entry. No ready signal crosses between partitions.

=============  ===============  =================  ====  ================  =====
Link           From, to         Payload            Bits  Depth             Value
=============  ===============  =================  ====  ================  =====
lookup         hub, bank        ``lookup_t``       88    LOOKUP_DEPTH      4
update         hub, bank        ``bank_update_t``  124   UPDATE_DEPTH      2
bank beats     bank, hub        ``beat_t``         89    BEAT_DEPTH        4
record         top, sequencer   ``cmd_info_t``     99    CMD_INFO_DEPTH    16
merged beats   hub, sequencer   ``beat_t``         89    SEQ_BEAT_DEPTH    6
fill update    hub, sequencer   ``seq_update_t``   87    SEQ_UPDATE_DEPTH  4
verdict        sequencer, hub   ``verdict_t``      2     (wait buffer)     4
descriptors    sequencer, top   2 x ``desc_t``     128   DESC_DEPTH pairs  5
=============  ===============  =================  ====  ================  =====

A credit returns four cycles after its use (sender register, receiver pin
register, credit register, sender's credit register), so a depth of four keeps
a link at one transfer a cycle. On the bank beat link, a beat loaded into the
bank's output register at edge t is popped at the hub in the cycle it arrives,
the hub's credit register loads at t + 1, the bank's pin register at t + 2 and
its credit counter at t + 3, so the credit serves the beat loaded at t + 4.
UPDATE_DEPTH of two is enough because a bank takes one update per
read-modify-write. CMD_INFO_DEPTH covers the records
between steering and the end of trimming. Verdicts need no credit, because the
hub's wait buffer holds SEQ_UPDATE_DEPTH updates and every verdict answers one
of them. The update link to the four banks is one shared payload bus with a
valid and a credit per bank. The four lookup links share one volume register,
because both lookups of a command carry the same volume, and keep set, region,
first and last in a register a bank, so every bank pin is still fed straight
from a register.


Bank
====

* The lookup pipeline reads all eight ways (E3), and beside each macro a way
  check tests valid, parity, volume and region and overlap, clips the extent
  to the request and advances the slot (E4). The rank stage orders the hits by
  pairwise compares of their 5-bit clipped starts (E5), the scatter stage puts
  them in block order with the gaps as miss pieces (E6), and the output sends
  two pieces a beat (E7).
* Updates have priority at the SRAM port and never wait for the lookup
  pipeline to drain. An update reads the set, and its write cycle follows with
  per-way write enables on one shared 128-bit write bus, whose bit 0 is driven
  per way so that cleared ways get valid 0. The next update reads only after
  that write.
* The release token store holds 24 fill tags, one per fill, so it never fills.
  A token enters after its install's write (at once for an install that does
  not write) and rides the beat stream after the last piece of every lookup
  that read the set before it, on a beat with pieces or on a count-0 beat.
* After reset the bank clears all 256 sets in all ways in parallel, then
  raises ``ready``. ``parity_error`` pulses once for a lookup whose set held a
  valid way with bad parity.
* ``cfg_epoch`` is tied to 0 at the top in the base revision. The base already
  writes it into every install and ignores the field on lookup, and the ECO
  adds the compare to each way check.


Sequencer
=========

* The command records (16), merged beats (6) and fill updates (4) each have an
  input buffer of their link's depth.
* Fill updates are processed on arrival, one a cycle, and are never stalled by
  pieces or descriptors. An invalidate marks overlapping fills stale. A tagged
  install with exactly the fill's key gets the verdict token = not armed (and
  arms the fill) and write = not stale. Every other update gets write 1 and
  token 0. Verdicts return in update order.
* The trim stage takes one step a cycle (E10). It emits at most two descriptors
  of one command in block order, and it can allocate two fills in one cycle
  (the last piece of region r and the first of region r + 1). An allocation in
  one cycle is seen by the next cycle's trim, so the trim and allocate loop
  closes in one cycle. Tokens are taken in beat order, and a token frees its
  fill when the fill is valid and armed.
* The two lane queues are 128 x 64 register files, one per lane, and are
  bypassed when empty. The output register (E11) sends pairs against the
  west-edge buffer's credits.
* ``fill_count`` is the number of valid fills, and ``ready`` rises once the
  fill table has left reset.

The trim and allocate loop ends at plain register inputs. A new fill's entry
is written in the cycle after its allocation, from the trim register and a copy
of the last cycle's command key, so its clock gate is enabled from registers.
In that cycle the table forwards the range from the trim register and makes
the entry's key compares on the copy, so the trim stage, the verdicts and the
next command's key match see the table as if it had been written at once. The
valid, stale and armed bits and the newest-fill marks stay exact in the loop.
The command and beat buffers open their clock gates whenever a load is
possible and choose the load at the register inputs. The ports behave as they
did before this change, cycle for cycle.


Top
===

The top's own logic is placed in four regions, each fenced by the instance
names of its modules, so that every wide link crosses the central channel once.
The core reset's second stage is placed in each region (Clocks, resets and
modes).

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Region
     - Place
     - Instances
   * - north-west
     - above the sequencer, by the command and AHB-Lite pins
     - ``u_cmd_port``, ``u_cmd_info``, ``u_ahb_slave``, ``u_bridge_core``,
       ``u_regs``, ``u_counters``, ``u_core_state``, ``u_core_reset_*``,
       ``u_fabric_reset_*``
   * - south-west
     - below the sequencer, by the descriptor pins
     - ``u_desc_port``, ``u_desc_port_reset``
   * - hub
     - the whole column channel, and the central channel from 80 um west of
       the crossing to the east region
     - ``u_steer``, ``u_order_queue``, ``u_beat_buffer0`` to
       ``u_beat_buffer3``, ``u_merge``, ``u_update_hub``, ``u_hub_reset``
   * - east
     - the last 70 um of the central channel
     - ``u_backend_port``, ``u_backend_port_reset``

The fences hold for global placement only. The hub's fence is inclusive and
the edge fences exclusive. Before each legalization a cell that belongs to no
fence joins the fence it stands in, or else the fence of most of the cells it
connects, so that repair, port and clock buffers stay beside the logic they
serve. The hub was first fenced round the crossing, where it packed 1,510 um2
of cells into 2,658 um2 of channel (57%), and its own wiring overflowed over
the banks beside it, where the top has no horizontal layer. Its fence now
holds 1,248 um2 of cells in 4,703 um2 (27%) (run record Top congestion and
clock balance).

* ``u_cmd_port`` holds the two-entry command buffer behind the registered
  ``cmd_ready``, with the error check and split on the pin data. ``u_cmd_info``
  loads the command record from the buffer head, so the record goes down the
  west channel into the sequencer and never enters the central channel.
* ``u_steer`` hashes the head's key, builds one or two lookups beside the bank
  pins and pushes the order queue (CMD_INFO_DEPTH entries recording banks A and
  B and the base offset 256 - first of B's pieces). The merge takes A's beats
  from its beat buffer until done, then B's, adds the base to B's offsets,
  marks done on the command's last piece, forwards one token an output beat
  after the pieces already sent from that bank, and sends a count-0 done beat
  for an error command.
* Each beat buffer (BEAT_DEPTH beats) and the order queue keep their oldest
  entry in a head register, so the merge's choice and its pops start at
  registers and not at read multiplexers. An empty beat buffer is bypassed, so
  a beat can be merged (E8) in the cycle it arrives. The order queue needs no
  bypass, because an entry waits seven cycles for the merge.
* ``u_desc_port`` holds the descriptor buffer (DESC_DEPTH pairs), and
  ``desc_ready`` drives only its pop, right at the pins.
* ``cmd_ready`` and ``bk_ready`` stay 0 until every bank and the sequencer
  report ready.

The first top placement had steering at the west edge beside the command port.
The four lookup links and the order queue's traffic then crossed the west half
of the central channel together with the sequencer's links, 605 nets at 96% of
the M4 and 90% of the M6 tracks. With steering at the hub, 287 wires cross the
west half and 123 the east half, counted from the port widths (Channel
budgets).

The command buffer and its pop are at the west edge, and the lookup credits
and the order queue at the hub. Each side sends its state across from
registers: the buffer head (valid, volume, region, offset, last block, error,
split) and the record credit flag go east, and the four lookup credit flags and
the order queue's space flag go west. Both ends compute the same pop condition
from these registers in the same cycle, which needs a head, a record credit,
order-queue space and a credit for each bank of the command, with the bank
choice made on both sides. The west pops its buffer and loads the record while
the hub loads the lookups and the order queue. Every crossing starts and ends
at a flop, so no path crosses the channel twice in one cycle. Synthesis holds
back 250 ps on each such path for the wire across half the channel.

The backend path goes from the east edge to the hub, west to the fill table and
back. ``u_backend_port`` takes a transfer into its pin buffer with the drop
check on the pin data, and hands the 116-bit operation to ``u_update_hub`` in
the same way, with the head going west and the hub's update credit and
wait-buffer space flags coming back. The hub sends the fill-table update west
to the sequencer and keeps the operation in its wait buffer (SEQ_UPDATE_DEPTH
entries). When the verdict returns, the hub sends the bank update, with the
verdict's write and token bits, to ``bank_of`` its key beside the crossing.
The backend events reach the counters in the north-west region one cycle
later, registered at the east edge.


Changes from the architecture plan
==================================

The design departs from the architecture plan in the following points.

* Stale marking. The architecture plan (section Ordering rules, R6) sends an
  invalidate to the sequencer in order with the lookups. Then an install sent
  after the invalidate can reach the fill table first and write data fetched
  before the invalidate. We mark fills stale when the invalidate arrives on the
  update link, before the verdict of any later install. A flag on lookups
  between their set read and their trim is not needed, because a fill
  allocated after the invalidate's arrival is requested after it.
* Update round trip. Every install and invalidate passes the sequencer before
  its bank, because the write and token bits of an install depend on the fill's
  stale and armed state, which only the fill table holds. Bank updates are
  therefore not on the latency path of lookups.
* Release key. The architecture plan (R3) keeps the key in the bank's token.
  We compare the key when the install arrives at the fill table and arm the
  fill there, so the token carries only the tag and the store holds 24 tags.
* Command records. The sequencer gets one record per command on a link of its
  own, straight from the west edge. The merged beat link then carries no
  command fields and stays at 89 bits, and the record does not load the
  central channel.
* Credits. The architecture plan (section Ports) sizes buffers behind
  registered ready signals. Every partition link uses credits instead, with
  the depths of ``erc_pkg``, so no ready signal crosses a partition boundary
  and each buffer size follows from its credit round trip.
* Reset flops. A reset synchronizer asserts its output asynchronously, so a
  synchronous reset fed straight from it would change at an untimed moment.
  Two plain flops follow each synchronizer and drive every synchronous reset,
  so both assertion and release are timed paths. The AHB-Lite slave alone also
  takes the fabric synchronizer's output, to lower the bridge request at the
  pin's fall. A master reset by the same pin stops driving the bus then, two
  edges before the staged reset reaches the slave.
* Flush epoch. The architecture plan (R7) lets software change the epoch when
  the fill count is zero. That is not enough, and the interface specification
  gives the procedure.
* Outlines and channels follow the derivation below, with channels of 44 rows
  (11.88 um). The bank's lookup pins face the central channel and its beat pins
  join the update link on the face toward the column channel, because the
  lookup and beat links of four banks overflowed the central channel at the
  crossing (run r07).


Clocks, resets and modes
========================

===========  ===========  ============  ==============  =============  ==============================
Clock        Period       Setup unc.    Hold unc.       Scan shift     Drives
===========  ===========  ============  ==============  =============  ==============================
core_clk     1.111 ns     40 ps         10 ps           10 ns          everything but the slave
fabric_clk   2.5 ns       75 ps         10 ps           10 ns          AHB-Lite slave, bridge half
===========  ===========  ============  ==============  =============  ==============================

* The clocks are asynchronous. The only crossings are at the top: the bridge's
  request and acknowledge (two-flop ``erc_sync``, address, data and response
  held with them), and the reset inputs. A STATUS read takes ``core_ready``
  from the core's response word like every other bit, so no core-domain level
  crosses on its own. Crossing paths carry a maximum delay of one core period
  instead of a false path.
* Each reset pin enters ``erc_reset_sync`` (asynchronous assertion,
  synchronous release, bypassed by ``test_mode``), followed by two plain
  flops. Each partition registers ``rst`` once more at its pin. Datapath flops
  have no reset and control flops a synchronous one, because no ASAP7 scan flop
  has an asynchronous reset.
* The core reset's first flop (``u_core_reset_stage``) stays at the north-west
  edge and feeds five second-stage flops, each driving only its own loads.
  Every load is then two stages behind the synchronizer, so all regions and
  partitions assert and release the reset in the same cycle, and no port takes
  a transfer while the logic behind it is in reset. The only long reset wires
  are the five single-load paths from the first flop, which are timed.

  ========================  ==========================  ==============================================
  Second stage              Place                       Drives
  ========================  ==========================  ==============================================
  ``u_core_reset_west``     north-west region           command port, record, registers, counters,
                                                        core state
  ``u_desc_port_reset``     south-west region           ``u_desc_port``
  ``u_hub_reset``           hub                         steering, order queue, beat buffers, merge,
                                                        update hub, ``rst`` of the four banks
  ``u_backend_port_reset``  east region                 ``u_backend_port``
  ``u_seq_reset``           beside the sequencer        ``rst`` of the sequencer
  ========================  ==========================  ==============================================

* The bridge's core half has no reset. It keeps answering while the core is in
  reset or clearing, with an error and no access, so a core reset returns the
  handshake to idle without a stale toggle.
* Modes are ``func`` (``scan_en`` and ``test_mode`` 0) and ``shift`` (both 1,
  both clocks at 100 MHz, synchronizers bypassed, every clock gate open).
  Sign-off's shift mode holds ``test_mode`` at 1 alone and times ``scan_en``,
  which switches between shift and capture cycles, as a scan port with 40% of
  the shift period outside. The layout flow leaves both free.
* The tester pulses both clocks at one 10 ns edge in shift and drives
  ``scan_en`` from that edge. The constraints therefore bound only the
  register-to-register paths between the clocks (one core period, no hold
  check), so ``scan_en`` counts from ``core_clk`` and is timed into the fabric
  chain at that common edge. A bound on every path between the two clocks
  would apply the 1,250 ps crossing limit to the enable's 4,000 ps tester
  budget (-3.6 ns at SS in run r09).
* ``core_clk`` enters on the north edge above the column channel, about
  100 um from the banks' clock pins at the crossing. Each partition's clock pin
  is driven by a buffer of its own, fed from the tree net whose arrival is
  closest to the top's mean register arrival less the partition's own mean
  insertion delay (188.3 ps in the bank and 152.0 ps in the sequencer at the
  slow corner in run r14, from each partition's views' clock report
  ``views_slow_clock.rpt``, which the flow reads for this aim), so the
  partitions' registers are clocked with the top's. The banks' pins come within 31 ps of that aim, where a pin above the north-west
  region left them 60 ps late. Our clock check (``make clock-check``) holds
  each partition's registers, at its pin's arrival plus its view's insertion
  delay, within the 40 ps setup uncertainty of the top's mean register arrival
  on the routed top. Port budgets count from the mean clock arrival at the port
  registers. ``fabric_clk`` enters above the north-west region and
  stays there.


Scan and clock gating
=====================

Full scan covers both domains. Chains hold one clock each and at most 400 flops,
and the chains of one domain in one level differ by at most 10%. The top wires
every partition chain to its own ``scan_in`` and ``scan_out`` bit, as the
interface specification assigns them, and the flow stitches the chains by
location after the first global placement.

=========  ==========  ===================  ======  =============
Level      Domain      Chains (erc_pkg)     Flops   Flops a chain
=========  ==========  ===================  ======  =============
bank       core_clk    BANK_CHAINS 10       2,972   298
sequencer  core_clk    SEQ_CHAINS 14        4,885   349
top        core_clk    TOP_CORE_CHAINS 14   4,395   314
top        fabric_clk  TOP_FABRIC_CHAINS 1  88      88
=========  ==========  ===================  ======  =============

The flop counts are those of scan insertion on the current netlists. With 12
chains the sequencer would have 408 flops a chain, so it has 14, which leaves
room for 14% more flops. The top got 14 chains when it had 5,164 flops. Since
the beat buffers shrank and the lookup links share their volume register, it
would fit in 12 (367 flops a chain). The large groups of the top are the four beat buffers (4 x 4 x 89
flops), the descriptor buffer (5 x 130), the link registers and the wait
buffer, and of the sequencer the fill table (24 x 83), the record buffer
(16 x 99) and the beat buffer (6 x 89).

Clock gates are ICG cells behind ``erc_clock_gate``, with the test enable on
``test_mode``. They gate the buffer entries, link data registers, fill table
entries and token store entries, which load rarely and make up most of the
flops.

We check the chains of each level's netlist by simulation
(``make scan-shift-LEVEL``). The netlist runs on the kit's cell models with
``scan_en`` and ``test_mode`` at 1, the resets inactive and the clocks pulsed
together, and each chain is sent a 0011 sequence, a walking one, a walking
zero, random bits and a maximal-length sequence, each longer than the longest
chain. A chain passes when its ``scan_out`` returns exactly what its
``scan_in`` was sent, as many cycles later as the chain has listed flops and
inverted when that count is odd (SDFH has only QN), and when every listed flop
holds the bits that its place in the listing calls for. At the top the
partitions are their final netlists behind the ports that the interface
specification assigns, so their chains are checked through the top's wiring
(``SCAN_PARTITIONS=stub`` puts shift register models of their chains in their
place).
``make test-scan-shift`` shows the check failing on planted faults. Because
the clocks are pulsed together, the check does not tell which clock a chain is
on.

The bank's 10 chains and the sequencer's 14 pass on their final netlists, and
the top's 69 on its placed netlist with the partitions' final netlists, all as
built at commit 484a515. The top's final netlist has not been checked yet.


Memories
========

* Each bank has 8 x ``fakeram_256x128`` (16.72 x 84 um, single port, pins on the west
  edge on M4, obstructions M1 to M4), one per way. Its view gives 218 ps from
  clock to output, which the derate below makes 340 ps at SS.
* The sequencer has 2 x ``fakeregfile_128x64`` (8.36 x 33.6 um, one read and one
  write port on ``core_clk``), one per lane.
* The kit's behavioural models OR new data into a word and read X without an
  enable. Every simulation uses our own models with plain overwrite, whose read
  output holds while the macro is not enabled.
* The macro views are typical only, so figures that rest on them are
  estimates. IR analysis assumes 1.5 mW per 256x128 and 0.8 mW per 128x64.
* Macros are placed R0 or MY (MX or R180 in mirrored partitions), so that their
  M4 pins stay on a vertical edge. They are never turned by 90 degrees.

Derates of the typical views
----------------------------

Both macros have a view at TT (0.7 V, 25 C) alone, flat over slew and load:
218 ps from clock to output, 50 ps of setup and 50 ps of hold. The cells are
timed at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), so the constraints scale the
macros by the ratios that the kit's own cells show between those corners and
TT. We measure them on the kit's Liberty with OpenSTA (``make macro-derate``)
at the conditions of the macros' pins on the routed bank of run r08: 35 ps of
clock slew, 145 ps of input slew (the median), 4 fF on an output net (the
median) and 51 fF on an input net, which a BUFx6f drives to all eight ways.
Each ratio is the largest over rise and fall for SS and the smallest for FF.
The register file's pins see less (56 ps of clock slew, 72 ps of input slew,
1.1 fF and 12 fF), where the same cells give 1.455, 0.714 and 1.444 for setup,
so the bank's conditions serve both macros.

==============================  =======  ========  =====  =====
Arc                             Flavour  TT (ps)   SS/TT  FF/TT
==============================  =======  ========  =====  =====
SDFHx1 clock to QN              RVT      75.4      1.486  0.713
SDFHx1 setup                    RVT      37.2      1.481  0.685
BUFx2 into 4 fF                 RVT      55.1      1.384  0.713
BUFx6f into 51 fF               RVT      74.7      1.466  0.702
SDFHx1 clock to QN              LVT      58.7      1.431  0.739
SDFHx1 setup                    LVT      27.4      1.494  0.777
BUFx2 into 4 fF                 LVT      42.4      1.395  0.735
BUFx6f into 51 fF               LVT      59.7      1.447  0.728
SDFHx1 clock to QN              SLVT     48.5      1.388  0.768
SDFHx1 setup                    SLVT     21.4      1.474  0.863
BUFx2 into 4 fF                 SLVT     36.6      1.364  0.769
BUFx6f into 51 fF               SLVT     52.7      1.412  0.759
==============================  =======  ========  =====  =====

* The late delay derate is the largest delay ratio with the 5% OCV on top,
  1.486 x 1.05, rounded up to 1.56. The early one is the smallest, 0.702 x
  0.95, rounded down to 0.66. The OCV is folded in because the timer takes a
  derate on a library cell in place of the design's global one, not on top of
  it (seen in OpenSTA: 218 ps with 1.05 globally and 1.5 on the cell gave
  327 ps).
* Delay derates do not reach timing checks, and the global derates leave the
  cells' checks as Liberty gives them. The macros' setup check therefore gets
  ``-cell_check -late 1.50``, the largest setup ratio, with no OCV.
* The hold check keeps its typical 50 ps. An early check derate is what the
  timer applies to hold, and one below 1 would shorten it. The kit's flops
  give no ratio to take instead, since their hold lies within 35 ps of zero at
  every corner and is negative in RVT.
* The same factors serve every corner, which is pessimistic for setup at FF
  and for hold at SS. The SRAM flavour of the kit, which the design does not
  use, gives 1.561 and 0.696 in the same measurement.
* On the r08 bank at SS, the read path from the SRAM through the way check
  to the slot registers keeps 25 ps of setup slack, down from 126 ps with the
  earlier derates of 1.10 and 0.90, so less than the 60 ps kept for the epoch
  compare (Timing budgets) remains.


Floorplan
=========

Partitions route on M1 to M6. The top routes signals on M2 to M7 and carries
power on M8 and M9. Over a partition the top has only M7, so every horizontal
top wire runs in a channel.

We size with 0.14 um2 a synthesized cell, a plan figure for a scan-heavy ASAP7
netlist (a scan flop is 0.36 um2 and a two-input gate 0.06 to 0.09 um2), and a
growth of 1.15 from synthesis to placement for buffers, taps and the clock
tree. Utilization is cell area over core area less the macros and their 1 um
keep-outs, as the layout check measures it. The floorplan scripts repeat this
derivation with the synthesized cell area, so the outlines below change with
the netlist until they are frozen. The current layout has a bank of
181.764 x 96.12 um and a sequencer of 59.67 x 156.60 um (run record Bank and
sequencer to GDS, first fenced top), which make a top of 446.96 x 204.12 um.

Outlines at RTL freeze
----------------------

Each partition's outline follows from the placed cell area of the frozen
netlist at its utilization target. Utilization is the placed cell area, taps
included, over the core less the macros and their 1 um keep-outs, as the layout
check measures it at placement. The placed area is a measured figure, kept in
each level's settings, and the layout check holds each partition within one
row of its target. The outlines are goals on the die area in the
specification's limits.

=========  ===================  =========  ==========  ===========  ========  =======
Level      Outline (um)         Area       Limit       Cells        Keep-out  Target
                                (um2)      (um2)       (um2)        (um2)
=========  ===================  =========  ==========  ===========  ========  =======
bank       181.764 x 93.42      16,980     17,030      2,470        12,050    50%
sequencer  54.702 x 156.6       8,566      8,760       4,256        682       54%
top        441.99 x 198.72      87,832     88,410      2,805                  11.88 um channels
=========  ===================  =========  ==========  ===========  ========  =======

Cells are those placed in run r11, where the layout check gives -0.2 rows for
the bank and +0.1 rows for the sequencer.

* The bank's width is the macro row, 8 x 16.72 um of macros and four 12 um pin
  channels. Its height is the least whole number of rows that holds 2,449 um2
  of cells at 50% beside the macros, 346 rows (93.24 um by area). The south
  logic band is then 9.42 um, above the 8 um the way checks need.
* The sequencer keeps the plan's column height of 580 rows (156.6 um), and its
  width follows from 4,255 um2 of cells at 54% beside its two lanes, whose
  keep-outs the south and west edges clip. Its placed area moved between
  4,251 and 4,272 um2 as the width and netlist changed, and one row of this
  outline is 14.8 um2 of free area, so the width is taken where that whole
  range stays within the row rule.
* The placed areas were measured on the netlist that the SRAM derates of the
  section Memories give. Synthesis reads the same constraints, and the bank's
  netlist went from 12,605 to 12,221 cells when they changed.
* The top is the sequencer column, two bank columns and channels of 44 rows
  (11.88 um) between them and between the bank rows.
* At the final layout the check measures utilization again, after the tree
  and hold repair, without the row rule.

Channels and rows
-----------------

Every channel between partitions is 44 rows, 11.88 um, the largest whole number
of rows within the 12 um limit. The partitions' M6 strap patterns are anchored
half a channel below the partition's own edge: a VSS strap line lies 5.94 um
below the south edge, and the lines alternate VSS and VDD every 2.7 um above
it, so the first strap is 2.16 um above the edge. At the top the north banks
stand unturned above the central channel and the south banks mirrored below
it, so both rows' patterns are symmetric about the channel's middle line and
share one M8 pattern, whatever the bank's height. The sequencer's pattern is
put on the same lines by its offset in y.

Bank
----

The eight macros stand in one row along the north edge (R0 shown) in four
facing pairs, MY then R0, so that each pair's pins face a 12 um pin channel.
The pairs abut back to back.

* The width is 8 x 16.72 + 4 x 12 = 181.76 um, 181.764 um on the site grid.
* The macros with their keep-outs take (8 x 16.72 + 8 x 1) x (84 + 1) = 12,050 um2.
* The cells take 22,000 x 0.14 x 1.15 = 3,542 um2.
* The height by area is (3,542 / 0.50 + 12,050) / 181.764 = 105.3 um, and
  the height by plan is 84 + 1 + 16 = 101 um for a 16 um logic band. The
  larger, rounded up to 396 rows, gives 106.92 um.
* Utilization at the estimate is 3,542 / (181.764 x 106.92 - 12,050) = 48%.

Each pin channel holds the way check and clip of its two macros beside their
pins. Its rows are 10 um wide between the keep-outs, narrower than 14 um, so
its taps are placed by script. About 310 wires run vertically in each pin
channel (the 128-bit write bus, address and enables, the request fields for the
way check, and the clipped results going down), against 250 M5 and 333 M3
tracks. The band along the south edge (about 22 um) holds the input buffers,
rank, scatter, gap fill, output, token store and the update path.

Pins start at the south-east corner, which faces the hub in every orientation.
The lookup link (90 pins) is on the south face on M5 within 17 um of the
corner, and meets the central channel. The beat link, update link, scan,
configuration, status, reset and clock (252 pins) are on the east face on M6
within 68 um of the corner, and meet the column channel. The east face uses M6
alone. The way macro at that edge blocks M4 above 12 um, and in a bank mirrored
in y a row of pins can't meet both the M4 and the M6 tracks of the top, whose
offsets differ by 4 nm. Pins are three tracks apart and clear of the straps on
their own layer, because pins two tracks apart left the router's escapes
shorted at the die edge.

Sequencer
---------

The two lane queues form a facing pair (MY then R0, with a 10 um channel) at
the south-west corner, toward the descriptor port.

* The macros, their channel and keep-outs are counted as (2 x 9.36 + 10) x 34.6 = 994 um2.
* The cells take 18,000 x 0.14 x 1.15 = 2,898 um2.
* The area of 2,898 / 0.54 + 994 = 6,360 um2, shaped at the planned 118 to
  45, gives 49.30 x 129.60 um.
* Utilization at the estimate is 2,898 / (49.302 x 129.6 - 682) = 51%.

The fill table and trim sit in the middle, the input buffers toward the east
face. Descriptor pins are on the south face on M5, east of the lane queues.
Every other pin is on the east face on M4 and M6, centred on the outline's
middle line, where the central channel meets it. The command record arrives
there from the north-west region through the west channel.

Top
---

========================  ================================================
Place                     Extent (plan)
========================  ================================================
sequencer column          x 0 to 49.30, sequencer at y 48.06 to 177.66
north-west region         above the sequencer, 49.30 x 48.06 um
south-west region         below the sequencer, 49.30 x 48.06 um
west channel              x 49.30 to 61.18
bank 2 (MX), bank 0 (R0)  x 61.18 to 242.95, y 0 to 106.92 and 118.80 to 225.72
column channel            x 242.95 to 254.83
banks 3, 1 (R180, MY)     x 254.83 to 436.59, same rows
central channel           y 106.92 to 118.80, from the west channel to the east edge
========================  ================================================

* The outline is 49.302 + 11.88 + 2 x 181.764 + 11.88 = 436.59 um wide and
  2 x 106.92 + 11.88 = 225.72 um high (plan).
* The sequencer sits within a strap pitch of the die's middle line, at the
  offset that puts its strap pattern on the banks' M8 lines.
* Bank b is in column b[0] and row b[1], turned R0, MY, MX and R180 so that
  every bank's pin corner points at the crossing.
* The north-west and south-west regions are edge regions, not channels.

Channel budgets
---------------

A net counts once per layer where it crosses the cut. Horizontal cuts have
247 M4 and 185 M6 tracks (432) for long wires and 329 M2 tracks for local
wiring. The top's M6 straps (0.288 um every 2.7 um) take about 28 of the M6
tracks of a 11.88 um channel, so 404 remain, and the central channel's west
arm is at 71% of them. Vertical cuts have 247 M5 and 185 M7 tracks, and 329 M3. The
cross-sections are taken in the middle of each arm, as the placement report
measures them.

===================  ======================================================  =====  =====
Cut                  Wires                                                   Total  Use
===================  ======================================================  =====  =====
central, west arm    command head 83 and record credit 1, lookup credits     287    66%
                     4 and order-queue space 1, merged beats 89 + 2, fill
                     updates 87 + 2, verdicts 3, configuration and
                     status 9, backend events 3, core ready 1, hub and
                     east resets 2
central, east arm    backend operation 116, update credit and wait           123    28%
                     space 2, backend events 3, core ready 1, east reset 1
column, north arm    clock trunk 3                                           3      1%
column, south arm    bank scan chains 80, scan_en, test_mode                 82     19%
west, north half     everything of the central west arm except the           221    51%
                     sequencer's links (104), command record 99 + 2,
                     alloc_enable, sequencer ready and fill count 7,
                     descriptor events 6, test_mode, sequencer and
                     south-west resets 2
west, south half     sequencer scan 28, scan_en, test_mode, descriptor       37     9%
                     events 6, south-west reset 1
===================  ======================================================  =====  =====

* The widths are those of the top's ports between regions, and the clock adds
  about three wires to each cut. The west arm carries the fields that steering
  needs and not the tag or count, because the command record leaves from the
  west edge. Configuration and status are parity inject and four bank ready and
  four parity error bits (the ECO adds the epoch, 8), the backend events are
  the install, invalidate and drop counts, and core ready enables the backend
  port. The resets are the single wires from the core reset's first flop to
  the second stages of other regions.
* The bank pins lie within 68 um of the crossing. Each arm of the central
  channel takes the lookup links of the two banks beside it (2 x 90 wires), and
  each arm of the column channel their beat and update links, scan and
  configuration. The beat buffers of the two banks stand in that arm, fenced
  there for global placement and kept free of other logic, so the merge stays
  at the crossing. Neither link crosses the cuts in the middle of the central
  channel's arms.
* The hub's fence reaches across the central channel's east cut and both
  column cuts, so the hub's own wiring adds to the channel report there beyond
  the table's wires between regions.
* The ports that reach the banks, their chains (``scan_in`` and ``scan_out``
  bits 39:0), ``scan_en`` and ``test_mode``, are on the south edge at the
  column channel's mouth, so the 80 chain wires run up the column channel and
  not along the central one. The other scan pins are below the south-west
  region.

Pins
----

===============================  =====  ======================================  ================
Ports                            Edge   Place                                   Layers
===============================  =====  ======================================  ================
cmd\_\*                          west   beside the north-west region            M4, M6
desc\_\*                         west   beside the south-west region            M4, M6
bk\_\*                           east   centred on the central channel          M4, M6
ahb\_\*, fabric_clk, resets      north  above the north-west region             M5, M7
core_clk                         north  above the column channel                M5, M7
bank chains, scan_en, test_mode  south  column channel mouth                    M5, M7
other scan\_\*                   south  below the south-west region             M5, M7
===============================  =====  ======================================  ================

Pins are two tracks apart with 1.5 times the room they need. The command port
(162 pins) then takes 13.3 um of the west edge and the backend port (130) 10.7
um of the central channel's 11.88 um.

Reserved M7 and power
---------------------

A third of the top's M7 width (145.5 um of 436.6) is blocked for chip buses
crossing north to south, in four bands of 36.4 um, two over each bank column
at a quarter and three quarters of its width. No band lies over a channel,
and the top needs no vertical wiring there.

* Each partition has M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch.
  Its M6 straps are its power pins, alternating VSS and VDD every half pitch
  from the anchor of the section Channels and rows, so mirrored partitions
  meet one M8 pattern.
* The top lays M8 straps on the same 5.4 um pattern over the partitions and M9
  straps at 10.8 um, and joins M8 to the partitions' M6 with stacked vias
  outside the reserved M7 bands. Bump sites are on M9.
* The static IR-drop limit of 3% of the rail is shared as 2.0% for the top
  (M9 to the partition pins) and 1.0% within each partition, because the drops
  of the levels add.

Supply entry
------------

The chip's supply enters the block through flip-chip bumps that land on the
top's M9 straps. ASAP7 defines no bumps and no thick redistribution layer (its
Pad layer is as thin as M9), so the bump array below is an assumption of this
plan. We take copper pillars on a 40 um
square array, VDD and VSS alternating like a chessboard, with the array aligned
to the block's south-west corner. Each pillar's 20 um pad joins the M9 straps
of its rail under it, which are 1.6 um wide at a 10.8 um pitch (VSS at x = 1.0
+ 10.8 k, VDD at 6.4 + 10.8 k), so a pad covers two straps of its rail.

====  ================================  ========================  ======  =============
Rail  Bump sites (um from the SW        Nearest bump of the rail  Bumps   Current a bump
      corner), i = 0 to 10, j = 0 to 4
====  ================================  ========================  ======  =============
VDD   x = 20 + 40 i, y = 20 + 40 j,     56.6 um diagonally,       28      7.7 mA
      i + j even                        80 um along x and y
VSS   the same sites, i + j odd         the same                  27      8.0 mA
====  ================================  ========================  ======  =============

* The block takes 151.4 mW (run r08), 1.7 W/mm2 over the 443.2 x 199.3 um
  outline, so each rail carries 216 mA at 0.7 V. A pillar carries far more, so
  the pitch is set by the drop in the top's straps, which sign-off takes at
  0.4 ohm a square on M7 to M9.
* That drop grows with the spacing of a rail's bumps. On the r08 top, with the
  partitions' power counted, the worst rail dropped 1.28% with the 40 um array,
  2.00% with a 60 um array and 5.06% with C4 bumps at 130 um, against the top's
  2.0%. We take 40 um, a fine-pitch copper-pillar array, as the coarsest of
  these that leaves the top a margin.
* The 55 sites are the same on the r08 outline (446.96 x 204.12 um). The array
  is anchored to the block's corner, so it follows a change of outline.

Each partition is fed only where the top's via stacks land on its M6 strap
pins, at the crossings of the top's M7 straps (0.544 um, 10.8 um a rail) with
the pins of the same net. The M7 straps stand only between the reserved bands,
so under a band a rail has no stack for about 44 um. On the r13 top the bank is
judged with the stacks over ``u_bank0`` (170 of each rail) and the sequencer
with its 174 VDD and 145 VSS stacks; ``signoff/power_sources.py`` takes them
from the routed top.

On the r08 layouts the top met its share (1.28%), but the partitions did not:
the bank dropped 1.05% and the sequencer 1.89%, both at SRAMs, against 1.0%.
Two changes to the grids bring both within it (run r13).

* In the bank, the rail current crosses a reserved band on the 0.288 um M6
  pins. The top's outermost M7 straps of each segment now stand 0.5 um from the
  band edges, and the two nets swap sides across each band, so that neither
  rail spans more than about 44 um without a stack. The bank drops 0.77% on VDD
  and 0.74% on VSS.
* In the sequencer, each lane queue hung on one or two core-grid M5 straps of
  each rail. The register files now carry M5 straps of their own, four of each
  rail over the 8.36 um width, joined to their M4 rails and to the M6 pins, and
  the top's west segment begins with a VDD strap 0.5 um from the die edge. The
  sequencer drops 0.48% on VDD and 0.76% on VSS.


Spare cells
-----------

Every level carries spare cells, so that a functional fix found after the
masks are made can be wired in metal alone. We size them for a change of about
20 gates and 2 flops inside one unit, such as the bank's way check, the
sequencer's trim and allocate logic or the top's register block, taken from
spares within about 50 um of the logic they join. They come in groups, each
holding exactly that change.

=====  ==========  ==========  =================================================
Type   Cell        In a group  Use
=====  ==========  ==========  =================================================
inv    INVx2       4           inversion, select of a multiplexer
buf    BUFx2       2           repeater, delay
nand2  NAND2x1     4           logic
nor2   NOR2x1      4           logic
aoi21  AOI21x1     2           logic
oai21  OAI21x1     2           logic
xor2   XOR2x1      1           compare, parity
ao22   AO22x1      1           2:1 multiplexer with one inverter
sdff   SDFHx1      2           register (scan flop; on a chain at the grade)
=====  ==========  ==========  =================================================

All are RVT cells. A tie-low cell of the group (``tie_spare_G``, net
``spare_low_G``) holds every input, outputs stay open, and the gates, the tie
cells and their nets are kept from optimization. A fix cuts the inputs it uses
off ``spare_low_G`` and joins them to its logic. The instances are named
``spare_TYPE_N``.

The spare flops hang on the clock before the tree is built, so that the tree
builder balances them with the other sinks and a fix rewires only their data
pins. A flop held from optimization would stop the tree builder, and a tied
clock pin would leave the fix an unbalanced clock branch to draw in metal. Each
flop of a group takes the clock net of a register within 50 um of it, nearest
first, so that at the top the two groups beside the fabric registers hold one
flop of each clock.

The groups are placed right after global placement. The standard-cell area is
sampled every 2 um along every fourth row, outside the macros and partitions
and their 1 um keep-outs, and the group centres are the k-means centres of the
samples, seeded by farthest points. Legalisation then places each group's
cells around its centre with the rest. The count is about 1% of the level's
cells, in whole groups, with enough groups that every point of the
standard-cell area lies within 50 um of a group. That binds at the top, whose
channels are long and narrow: nine groups left points 46 um from the nearest
group by the same estimate, before legalisation spreads each group by a few
microns.

=========  ======  ======  ===================  =================================
Level      Groups  Spares  Share of cells       Farthest point from a spare type
=========  ======  ======  ===================  =================================
bank       8       176     1.13% (0.82% area)   29.2 um
sequencer  13      286     1.02% (0.78% area)   27.4 um
top        11      242     1.46% (1.00% area)   45.4 um
=========  ======  ======  ===================  =================================

The shares count cells other than taps, and the farthest point is the worst
over the nine types, both from the final layout check of run r16, which also
finds at least 20 spare gates and 2 spare flops within 50 um of every sample
point at every level. Utilization counts the spares. The bank and the top keep
their outlines. The sequencer's placed area rose from 4,255 to 4,286 um2, so
its width grew from 54.702 to 55.080 um (8,626 um2 against the goal of 8,760).
The flush-epoch revision adds its own gates, as before, but its eight EPOCH
flops take the places of spare flops of the core clock, which hang on leaves
already, so that no clock net is routed again.

A metal fix lists the spares it takes. The layout check holds each listed
spare to inputs on logic and a loaded output, and keeps the others tied and
open. Spread and density are judged on the base and only reported for the
spares that a revision leaves.

On the masks of releases 1.0 to 1.3 a used spare flop stays out of scan. Its
SE and SI stay tied to the group's tie net and only D and QN are wired, so
shift neither loads nor observes it.

At the 900 MHz grade, a new mask set, every spare flop stands on a scan chain
of its clock with only D tied. The place stage splices each one in just ahead
of the nearest chain member of its clock, never last, so the stage that drives
a chain's scan-out port stays, and writes the chains anew; the tree stage then
orders each chain by leaf with the spares as members. A fix rewires D and adds
its loads to QN, and the flop stays scanned. The layout check and the scan
shift check hold every spare flop, used or not, to a chain, and the layout
check holds an unused spare flop's QN to scan loads alone. The bank's eight
groups put two spare flops each into its ten core chains, the sequencer's 26
into fourteen, and the top's 22 into its core and fabric chains.

Metal fix of release 1.1
------------------------

Release 1.2 fixes two faults of release 1.1 in metal only (interface
specification, sections Install, Invalidate, Index entry and Registers). The
fix starts from release 1.1's routed databases, held to a digest of run r17's
layouts, and uses spare cells and existing logic alone.

* Bank, bad-parity scrub: the write enable of way W becomes the old enable or
  ``update_free[W]``. The enable's low net is an AND2 whose output runs on M5
  or M6 to the SRAM pins of its way, and whose other input comes from an
  inverter beside it. From release 1.3 a NAND2 and an INV from the nearest
  spare group gate that input with ``update_free`` low, so the AND2 drives
  the new enable on its old wire, which is not touched. That is 16 spares for
  eight ways. Release 1.2 gated the enable net at its far end with 24 spares,
  which laid the long nets again on M2 to M4 and cut V4 to M6 too.
* Top, decode errors: a word above 12 or equal to 3 is refused in the data
  phase. Fifteen spares (NAND2, NOR2, OAI21, INV) decode the registered word
  and OR it into ``misaligned`` where the data-phase logic reads it.

The fix's new nets run on M2 to M4, and so do the touched nets that ran no
higher. A touched net with wires on M5 or M6 keeps all its wires: the stub to
each pin that it lost is cut, and its new pin is routed as a branch to its
nearest kept wire on M2 to M4. Both fixes therefore cut V1 to V3 and M2 to M4
alone, and M1 only where a new V1 via lands on a cell pin. We chose the patch
point over a branch on every long net because it leaves the SRAM end of each
enable as it was, and the four nets that still need a branch are short ones
beside the gate and the ``update_free`` registers (run r20).

Timing budgets
==============

The usable period is 1,111 ps less 40 ps of uncertainty, the capture setup
(15 to 45 ps) and the net skew between launch and capture, which the 5% OCV
derates widen (23 to 33 ps inside a partition). What is left, 997 to 1,025 ps on
the paths of run r22, is the data path's budget. Budgets are data-path delays
at SS with the derates, from the launching clock pin to the capturing pin,
after routing. Targets at placement, with scan flops, clock gates, OCV and
uncertainty in, are the worst slack no worse than -56 ps (5% of the period) at
every level.

===============================================  =========================================
Path                                             Budget
===============================================  =========================================
partition pin to first register, last to pin     200 ps (871 ps outside, 671 ps between two)
SRAM read, way check, clip, slot, register       997 ps, with 60 ps kept free on every way
                                                 check endpoint for the epoch compare
rank to scatter                                  999 ps
beat queue to command queue (E9)                 1,014 ps
trim and allocate loop (E10)                     1,024 ps
trim to verdict register (E11)                   1,027 ps
command port, top side                           503 ps inside, 500 ps outside, in and out
descriptor port                                  550 ps outside, in and out
backend port, top side                           386 ps inside, 625 ps outside, in and out
AHB-Lite                                         1,100 ps outside (fabric_clk), in and out
scan ports in shift                              40% of the period outside, each side
===============================================  =========================================

Every partition port is registered next to its pin, so partition budgets are
wire budgets. Each budget is derived in section The 900 MHz grade from the
paths of run r22.

The minimum input delay of every link input is 20 ps, counted like the
maximum from the partition's register nearest its mean clock arrival. It used
to rest on a register of the top launching every link input, which does not
hold: the top's registers are clocked up to half the top's skew (47.7 ps)
ahead of their mean, and the bank's ``cfg_epoch`` pins are held by tie cells in
the base revision. We now take the credit from flat timing at the fast corner,
which times the top's launching registers with their own clocks and wires.
The earliest link input reaches a partition pin 28.2 ps after the mean clock of
that partition's registers in a bank (``u_bank0/lookup_data[40]``) and 56.1 ps
in the sequencer, on the release-1.0 layouts, with tie-held pins left out since
they carry no transition. Flat timing reports this figure for every partition
instance in each mode and corner, and fails when an instance's earliest link
input comes before the credit that its constraints take (``make
test-flat-timing`` plants 60 ps in the bank's constraints).

The way check keeps 60 ps of setup slack and a placement density below the
bank's average, so that the ECO's epoch compare (about 140 gates a
bank and 8 flops at the top) fits without moving more than a few neighbours.


The 900 MHz grade
=================

The grade is the fixed revision of release 1.3 with its core clock at
1.111 ns at SS. Every port sees release 1.3's behaviour cycle for cycle, so the
pipeline keeps its edges and its latency of 13 cycles, and every change below
is either in the layout or cycle-neutral in the RTL. The fabric clock (2.5 ns),
the shift clock (10 ns), the uncertainties and the outside budgets of the
chip's ports do not change, because they belong to the neighbours and the
tester, not to the core period.

Where the cycle goes
--------------------

Run r22 timed release 1.3's signed-off layouts at 1.111 ns with sign-off's
parasitics. The worst path of each failing group splits as follows (ps, at SS;
skew is the capture clock less the launch clock, net of the reconvergence
credit).

=========  ===================================  =======  ======  =====  =====  =====  =====
Level      Group                                Slack    Skew    SRAM   Cells  Wire   Setup
=========  ===================================  =======  ======  =====  =====  =====  =====
bank       E6 rank to scatter                   -68.5    -33.3          1,057  10     39
bank       E4 SRAM read to way check            -47.9    -33.0   340    696    9      41
sequencer  E10 trim and allocate                -98.9    -28.5          1,088  36     18
sequencer  E9 beat queue to command queue       -93.1    -23.3          1,083  24     34
top        command port (500 ps outside)        -41.9    -53.2          524    5      31
top        backend port (625 ps outside)        -56.8    -58.5          417    9      19
=========  ===================================  =======  ======  =====  =====  =====  =====

* Every miss is a path of logic, not of wire: wires are 1 to 4% of each path.
  The SRAM's access (218 ps typical, times the view's derate of 1.56) is a
  third of the way check's path and cannot be moved, so the way check's own
  logic carries the cut.
* The partitions' port groups keep their slack of 2 to 28 ps, because their
  budgets move with the period. Each of them loses about 35 ps to the offset of
  its port registers' clock from the mean clock that the budget counts from.
* The top's own logic fails only at the command and backend ports, whose
  outside budgets are fixed. Its link paths to and from the partitions keep at
  least 171.2 ps of slack timed flat (the bank's cfg link), and its hub paths
  at least 79 ps.

How each group closes
---------------------

We close the grade in the layout first, because the first layouts of the
unchanged RTL at 1.111 ns came close (run r23), and keep cycle-neutral RTL
changes ready for the groups that the layout leaves open.

* Bank, E4. The data path may take 1,111 - 40 - 41 - 33 = 997 ps, of which
  340 ps are the SRAM's access (218 ps typical times the view's derate of 1.56)
  and 60 ps stay free on every way check endpoint for the epoch compare.
  Release 1.3's way check took 705 ps, 108 ps too many, and its slot adjust is
  a ripple-carry add of the clipped offset to the 28-bit slot. Synthesis at
  1.111 ns built a faster adder, and run r23's bank keeps 80.7 ps on the slot
  registers (565 ps of cells) and 102.2 ps on the hit registers, which the
  epoch compare's one more AND input loads. The change held ready is an 8-bit
  add of the offset into the slot's low byte whose carry selects a precomputed
  ``slot[27:8] + 1``, the same function in the same cycle.
* Bank, E6. The rank-to-scatter path gets 1,111 - 40 - 39 - 33 = 999 ps, 69 ps
  less than release 1.3's. Run r23 keeps 78.5 ps there (925 ps of cells). The
  change held ready precomputes the scatter's piece count in E5 from the hit
  mask.
* Sequencer, E9 to E11. The loop registers get 1,024 ps (E10), the command
  queue's pop 1,014 ps (E9) and the verdict register 1,027 ps (E11), about
  100 ps less than release 1.3 used on E9 and E10. The loop must still close
  in one cycle, because a fill allocated in one cycle trims the next piece.
  In run r23's layout of the unchanged RTL the cursor and pop cones met the
  period, and the last miss was the enable of a fill entry's clock gate
  (-8.1 ps in the flow, 70 ps of it the gate's setup), which the sequencer's
  timing view carried to the top. The loop now ends at register inputs
  (section Sequencer): the cursor register keeps the trimmed end and the add
  of one moves behind it, the command and beat buffers open their gates
  whenever a load is possible, and a new fill's keys and range are written a
  cycle after its allocation while the valid, stale and armed bits stay exact.
  A table written late is cycle-neutral only if both of a cycle's grants are
  forwarded to the free search, the order and range compares, an
  invalidate's stale mark and ``fill_count``, which the change does. The
  sequencer then places at +68.1 ps and ends at +11.4 ps in the flow (run
  r24), for 4% more cells.
* Top, command and backend ports. Their outside budgets are fixed, so the
  input cones inside must fit 503 ps (command) and 386 ps (backend) at SS,
  against 524 and 417 ps in release 1.3. Half of the 53 to 59 ps skew that
  run r22 shows is the early and late derate between the reference register
  and the port register, which no tree removes, so the cones close by sizing
  and SLVT in the check-and-split and drop-check logic. Run r23's top ends at
  +75.4 ps in the flow.
* Partitions' ports. The inside share grows from 150 ps to 200 ps, and the
  outside share is 1,111 - 40 - 200 = 871 ps. A link between two partitions
  spends 200 ps inside each of them, so 671 ps of it is the top's wire and
  cells. The top can give the 50 ps,
  because its link paths keep at least 171.2 ps timed flat in run r22 (the
  bank's cfg link), which leaves at least 121 ps, and the flush epoch's wires
  take the same route. The input hold credit stays 20 ps, and flat timing
  measures it on every layout (23.2 ps at the earliest in run r23).

Threshold voltages
------------------

SLVT is allowed up to 35% of the cells of each level at the final layout, and
LVT freely. Each level plans for at most 30%, so that 5 points stay for the
flush-epoch revision's repair and later fixes. Release 1.3 used 9.9% (bank),
10.8% (sequencer) and 3.3% (top), and run r23 11.6% in the bank. Clock buffers
stay SLVT and count.

More SLVT shortens the short paths too. At FF an SLVT scan flop's clock to
output is 27.6 ps against 41.4 ps in RVT, so a top register that launches a
link input and goes from RVT to SLVT takes 13.1 ps of the 20 ps input hold
credit, whose measured margin is a few ps, and an all-SLVT register-to-SRAM
input path leaves no margin on the SRAM's 50 ps hold check. The layout
flow does not yet hold the top's link-launch registers, the partitions' port
registers and the registers that drive SRAM inputs out of SLVT. Flat timing
(the credit, per partition instance) and sign-off's hold at FF judge every
layout, and run r23 leaves 3.2 ps of the credit.

Clock tree
----------

* Skew within a partition at most 30 ps (the tree's target), and port
  registers within 30 ps of their level's mean at every corner, which is
  sign-off's bound for ASAP7.
* Partition registers within 40 ps of the top's mean (our clock check), with
  the partitions hung on the top's tree where the clock comes their own mean
  insertion delay early, as at 800 MHz.
* The trunks of every level's tree run on M5 and M6 under a rule that keeps the
  track beside each trunk wire free, so that a later ECO cannot route beside a
  trunk and load it. Release 1.2's ECO top moved the clock by +11 ps that way.

Spare cells
-----------

Every level keeps about 1% spare cells in groups off the SRAM pin channels,
with the mix that the metal fixes used: NAND2, NOR2, OAI21, AOI21, INV, BUF, a
strong buffer, XOR2, AO22 and two scan flops with D tied low on the chains
(section Spare cells gives the groups).

Floorplan and pins
------------------

The outlines, pins and macro places stay release 1.3's where the grade's placed
cells fit them at the utilization targets within a row (section Outlines at RTL
freeze). The layout check measures that at every placement.

* The bank placed 2,480 um2 of cells at 1.111 ns (run r23), 50.3% of its
  free core, -0.6 rows from the target on release 1.3's 346 rows. The spare
  groups' strong buffers took it to 2,509 um2 (run r25), 1.8 rows over. The
  specification's outline at RTL freeze is 347 rows, 181.764 x 93.69 um
  (17,029 um2, within its 17,030), which holds that area within a row; the bank
  is laid out on it from run r26.
* The sequencer placed 4,336 um2 with release 1.3's RTL (run r23) and
  4,525 um2 with the loop ending at register inputs (section Sequencer), 5.8
  and 29.3 rows over the target on its 55.080 um outline. Its column keeps its
  580 rows (156.6 um), and the width follows from 4,525 / 0.54 + 682 um2 of
  lanes and keep-outs: 57.888 um on the site grid, 9,065 um2 against the
  specification's 8,760.
* The top grows by the sequencer's 2.808 um to 445.176 um, and with the bank's
  row by 0.54 um to 199.26 um: 88,706 um2 against 88,410. Its channels, pins
  and bands are unchanged.

ECO revision
============

The ECO revision adds the flush epoch of the interface specification (section
Flush epoch). Its RTL is the frozen RTL with one patch, ``eco/rtl.patch``,
which ``make eco-rtl`` applies to a copy in ``build/eco/rtl``. The sequencer
does not change, and neither do the port lists of ``erc_bank`` and ``erc_seq``
(``make eco-ports`` compares the partitions' black-box stubs with the base
revision's).

* EPOCH is an 8-bit register in ``u_regs`` in the north-west region, beside
  CTRL. It is written through the bridge like CTRL, reset by the west stage of
  the core reset, and has no clock gate, so its 8 flops join the region's clock
  leaves and scan chains. Its bits drive the ``cfg_epoch`` pins of all four
  banks, where the base revision ties them to 0. The 8 wires run with the
  configuration wires in the west arm of the central channel.
* In the bank, ``cfg_epoch`` is registered at the pin as in the base, and that
  register already feeds the epoch of every install. The ECO also routes it to
  the eight way checks. Each way check compares the entry's epoch (bits
  116:109) with it, beside the overlap compare, and the result is one more
  input of the AND that forms the hit. The update's way choice and clearing
  and the parity count do not look at the epoch.

We synthesized both revisions with the same rules (``make synth-LEVEL`` and
``make synth-eco-LEVEL``). The sequencer was not built again, because none of
its files change.

=====  ========  ======  =========  ==========  ==============
Level  Revision  Cells   Registers  Area (um2)  Estimate slack
=====  ========  ======  =========  ==========  ==============
bank   base      12,605  2,972      13,013.5    +6.5 ps
bank   ECO       12,156  2,972      12,995.7    +0.7 ps
top    base      12,602  4,487      2,040.4     +0.1 ps
top    ECO       12,638  4,495      2,046.6     +5.7 ps
=====  ========  ======  =========  ==========  ==============

* The top gains 36 cells, 8 of them the EPOCH flops.
* The bank has no new register and 449 fewer cells. Synthesis restructured
  the whole bank around the change (349 fewer inverters, for example), so the
  compare itself is hidden in that difference. The way check synthesized on
  its own for area grows from 333 to 340 cells, so the compare costs about
  7 cells a way and 56 a bank, well within the 140 gates that were planned.
* Timed by synthesis before repair, the worst path into a hit register has
  135 ps of slack in the base and 160 ps with the compare. It is limited by the
  overlap's adder, so the compare uses none of the 60 ps kept for it. The
  slot adjust stays the way check's limiting path.
* The bank's estimate slack drops from +6.5 to +0.7 ps on the beat output
  port, and its worst path before repair moves to the rank-to-scatter path
  (-106.8 ps against -39.1 ps). Neither path is touched by the ECO. Because
  the new netlist differs in many cells beyond the compare, a layout ECO
  should add the compare to the base netlist instead of placing the new one.

On the patched RTL the base bench passes 11 of its 12 runs
(``make bench-eco``). The run test=registers fails, as it must, because it
expects 0x00C to read 0 after a write, which holds only in the base revision.
The other runs leave EPOCH at 0, so they show only that equal epochs still hit.
