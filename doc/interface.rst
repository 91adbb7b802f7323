====================
Ozieri-ERC interface
====================

Ozieri-ERC is the extent read-cache index of the block-storage DPU. It maps
extents of 1 to 256 blocks of 4 KiB, keyed by volume, region and start block,
to DRAM slots. A region is 1 MiB (256 blocks) and an extent never crosses one.
A read of up to 32 blocks enters on the command port and leaves as a stream of
hit, miss and pending descriptors, up to two per cycle. The backend installs
and invalidates extents on its own port, and an AHB-Lite slave on the fabric
clock holds configuration and counters.

Field layouts, depths and the hash are defined in ``rtl/erc_pkg.sv``. The tables
below follow it, with bit 0 as the least significant bit.


Ports
=====

All ports belong to ``core_clk`` except the AHB-Lite slave, which belongs to
``fabric_clk``.

=================  ===  =====  ==================================================
Port               Dir  Width  Function
=================  ===  =====  ==================================================
core_clk           in   1      core clock, 800 MHz
fabric_clk         in   1      AHB-Lite clock, 400 MHz, asynchronous to core_clk
core_rst_n         in   1      core reset, active low, asynchronous assertion, also driven to the backend
fabric_rst_n       in   1      fabric reset, active low, asynchronous assertion
cmd_valid          in   1      command valid
cmd_ready          out  1      command ready
cmd_data           in   160    command
desc_valid         out  2      lane valids, 2'b00, 2'b01 or 2'b11
desc_ready         in   1      descriptor ready
desc_data          out  128    lane 0 in [63:0], lane 1 in [127:64]
bk_valid           in   1      backend valid
bk_ready           out  1      backend ready
bk_data            in   128    install or invalidate
ahb_hsel           in   1      slave select
ahb_haddr          in   12     byte address
ahb_htrans         in   2      transfer type
ahb_hwrite         in   1      write
ahb_hsize          in   3      transfer size
ahb_hwdata         in   32     write data
ahb_hready         in   1      bus ready
ahb_hreadyout      out  1      slave ready
ahb_hresp          out  1      0 OKAY, 1 ERROR
ahb_hrdata         out  32     read data
scan_en            in   1      scan shift enable
test_mode          in   1      test mode, 1 in scan shift
scan_in            in   69     scan chain inputs
scan_out           out  69     scan chain outputs
=================  ===  =====  ==================================================

In functional mode ``scan_en`` and ``test_mode`` are 0. The slave has no
``hburst``, ``hprot`` or ``hmastlock`` input, and serves every beat of a burst as
a single transfer. The scan chains are assigned as follows.

=========  ============================  =========================
Bits       Chains                        Clock
=========  ============================  =========================
9:0        bank 0 (``u_bank0``)          core_clk
19:10      bank 1                        core_clk
29:20      bank 2                        core_clk
39:30      bank 3                        core_clk
53:40      sequencer (``u_seq``)         core_clk
67:54      top                           core_clk
68         top                           fabric_clk
=========  ============================  =========================


Handshakes
==========

The command, descriptor and backend ports use valid and ready.

* A transfer happens at a ``core_clk`` rising edge where valid and ready are
  both 1.
* Once valid is raised, it stays 1 and its data stays unchanged until the
  transfer. The command and backend sources must keep this. The block keeps
  both lanes of ``desc_valid`` and ``desc_data`` unchanged until the transfer,
  so lane 1 is never added while ``desc_ready`` is 0.
* ``cmd_ready`` and ``bk_ready`` come from registers. They may be 1 without a
  valid and may fall without a transfer.
* ``desc_valid`` and ``desc_data`` come from registers. ``desc_ready`` may change
  in any cycle.

Descriptor transfers carry one (``desc_valid`` 2'b01) or two (2'b11)
descriptors. Both lanes of a transfer belong to the same command, and lane 0
comes before lane 1 in block order. A command's descriptors may leave as any
mix of single and pair transfers. Lane 1 data is undefined when
``desc_valid[1]`` is 0.


Commands
========

=========  ========  ======================================================
Bits       Field     Meaning
=========  ========  ======================================================
15:0       tag       returned in every descriptor of the command
47:16      volume    volume
79:48      region    region of the first block
87:80      offset    first block in the region
93:88      count     number of blocks, 1 to 32
94         no_alloc  misses of this command never allocate a fill
159:95     reserved  must be 0
=========  ========  ======================================================

A command whose blocks run past block 255 (offset + count > 256) reads two
regions. It looks up region r for blocks offset to 255 and region r + 1 for
blocks 0 to offset + count - 257. Its descriptors still count offsets from the
command's first block.

Malformed commands
------------------

A command is malformed when any of the following holds. Each condition sets
one cause bit.

=====  ==============================================================
Cause  Condition
=====  ==============================================================
0      a reserved bit is 1
1      count is 0 or more than 32
2      region is 0xFFFFFFFF and offset + count > 256
=====  ==============================================================

A malformed command is accepted like any other. It gets exactly one error
descriptor, in command order, and makes no lookup and no change to the index
or the fill table. The error descriptor has kind 3, the command's tag,
offset 0, length equal to the 6-bit count field (0 to 63), the cause bits in
slot bits 2:0 with every other slot bit 0, and last 1. Several causes may be
set together.


Hash
====

Each lookup and update goes to one of four banks and one of 256 sets. With
``fold`` the XOR of the sixteen 2-bit slices ``volume[2i+1:2i]`` and ``u`` the
region shifted right by two (``{2'b00, region[31:2]}``):

* bank = ``region[1:0] ^ fold``
* set = ``volume[7:0] ^ volume[15:8] ^ volume[23:16] ^ volume[31:24] ^ u[7:0] ^ u[15:8] ^ u[23:16] ^ u[31:24]``

Adjacent regions of one volume have different ``region[1:0]``, so they always
map to different banks, and a command never reads one bank twice.


Descriptors
===========

=========  ========  ============================================================
Bits       Field     Meaning
=========  ========  ============================================================
1:0        kind      0 hit, 1 miss, 2 pending, 3 error
17:2       tag       the command's tag
22:18      offset    first block of the piece, counted from the command's first block
28:23      length    blocks in the piece, 1 to 32
56:29      slot      depends on the kind (below)
57         last      1 on the command's last descriptor
63:58      reserved  0
=========  ========  ============================================================

=======  ====================================================================
Kind     Slot
=======  ====================================================================
hit      DRAM slot of the piece's first block
miss     bit 5 fill tag valid, bits 4:0 fill tag (0 when bit 5 is 0)
pending  bit 5 is 1, bits 4:0 fill tag
error    bits 2:0 cause bits
=======  ====================================================================

Slot bits not named above are 0. A command's descriptors are contiguous on the
port, in block order, and cover each of its blocks once. Commands
complete in the order they were accepted.

Lookup result
-------------

A lookup reads one set of eight ways. A way hits when it is valid, its parity
is good, its volume and region equal the lookup's, and its extent
[start, start + len_m1] overlaps the blocks read [first, last]. In the ECO
revision its epoch must also equal the EPOCH register.

* Each hit is clipped to the blocks read. The piece runs from
  max(start, first) to min(start + len_m1, last), and its slot is the way's
  slot plus (piece start - way start), modulo 2^28.
* Hit pieces are ordered by start. Ways of one volume and region never overlap,
  so neither do the pieces.
* Each gap before, between or after the hits becomes one miss piece, so two
  miss pieces of one lookup are never adjacent. A lookup gives at most 17
  pieces.
* A split command gives the pieces of region r first. Its last piece in region
  r and its first in region r + 1 stay separate even when both miss.

Hit pieces leave unchanged as hit descriptors. Miss pieces are trimmed against
the fill table, which can turn one miss piece into several miss and pending
descriptors.

Fill table
----------

The block tracks up to 24 fills in flight. A fill is a range of blocks of one
volume and region that a miss descriptor asked the backend to fetch, and its
fill tag (0 to 23) names it. A fill is valid from its allocation until it is
freed. It becomes stale when an overlapping invalidate arrives and armed when
its install arrives. Commands are trimmed one at a time in acceptance order, so
every fill allocated for a command is seen by all later commands.

A miss piece from block s to block e is trimmed against the valid fills that
are not stale and have its volume and region. Starting with cursor c = s, the
following repeats until c passes e.

1. If a fill F covers c, a pending descriptor for c to min(F end, e) is
   emitted with F's tag, and c moves to F end + 1.
2. Otherwise a miss descriptor for c to min(e, n - 1) is emitted, where n is
   the smallest start of a fill beyond c (256 if there is none). The lowest
   free fill is allocated for that range and its tag goes into the
   descriptor, and c moves to the end of that range plus 1.

No fill is allocated, and the miss carries no tag, when the command has
``no_alloc`` set, CTRL ``alloc_enable`` is 0, or all 24 fills are valid.

A fill is released by its install. This is an install with ``tag_valid`` set
whose ``fill_tag`` names a valid fill with exactly the same volume, region,
start and end (start + len_m1). The first such install arms the fill. The fill
is freed once every lookup of its bank that read the SRAM before the install's
write has passed the trim stage. Until then, later misses on its blocks still
become pending descriptors with its tag, so a pending descriptor can leave
after its install was accepted. A fill tag appears in a new miss descriptor
only after the previous fill with that tag was freed.

A released fill is certainly free for a command accepted 32 or more cycles
after a cycle in which no command was outstanding, when that cycle came 256 or
more cycles after the install's transfer. The testbench relies on this bound.
Before it, the entry may or may not be free, depending on the lookups of its
bank still ahead of the release.

The fill table changes only at clock edges. An allocation, a stale mark or
arming by an update, and a release by a token in one cycle are seen by the
trim stage in the next cycle. An update's verdict is taken from the table as it
was at the start of its cycle, so it does not see an allocation made in the
same cycle.

An invalidate makes stale every valid fill of its volume and region whose range
overlaps the invalidated blocks. No command is trimmed against a stale fill, so
later misses on those blocks allocate new fills. The install of a stale fill
does not write the index, and its bank sends the release at once instead of
after a write, because no lookup can be trimmed into a pending descriptor on a
stale fill. An install without a tag, or whose tag does not name a valid fill
with exactly its key, is written to the index and releases nothing.

STATUS reports the number of valid fills, stale ones included.


Backend
=======

=========  =========  ========================================================
Bits       Field      Meaning
=========  =========  ========================================================
0          op         0 install, 1 invalidate
32:1       volume     volume
64:33      region     region
72:65      start      first block in the region
80:73      len_m1     number of blocks minus 1
108:81     slot       DRAM slot of the first block (install)
113:109    fill_tag   fill released by this install
114        tag_valid  fill_tag is valid
127:115    reserved   must be 0
=========  =========  ========================================================

A backend transfer is dropped when any of the following holds. A dropped
transfer is counted in BK_DROP_COUNT and has no other effect.

* a reserved bit is 1
* start + len_m1 > 255
* ``tag_valid`` is 1 and ``fill_tag`` is 24 or more
* an invalidate has a nonzero ``slot``, ``fill_tag`` or ``tag_valid``

An install with ``tag_valid`` 0 may carry any ``fill_tag``, and it is ignored.

Install
-------

An install writes the index unless it releases a stale fill. It reads the set,
then in one write cycle writes the new entry into the chosen way and clears the
valid bit of every other way that holds the same volume and region and overlaps
the new extent. A way that overlaps only in part is cleared whole. The same
write also goes to every other way of the set that is invalid or has bad
parity, whatever its key, and leaves it invalid (release 1.2 on, Index entry).

* The chosen way is the lowest way that is invalid, has bad parity, or holds
  the same volume and region and overlaps the new extent.
* When no way qualifies, the way named by the bank's victim counter is
  replaced, and the counter advances by one (7 wraps to 0). Each bank has one
  victim counter, which is 0 after a core reset.
* The entry gets the EPOCH register's value (0 in the base revision) and its
  parity. With CTRL ``parity_inject`` set, parity bit 0 is written inverted, so
  the entry never hits.

Epoch is not checked when ways are chosen or cleared, and parity only as
stated above.

Invalidate
----------

An invalidate reads the set and clears the valid bit of every valid way with
the same volume and region whose extent overlaps [start, start + len_m1]. A way
that overlaps only in part is cleared whole, so its other blocks miss
afterwards. The same write also goes to every way of the set that is invalid
or has bad parity, whatever its key, and leaves it invalid (release 1.2 on). An
invalidate therefore writes the set even when no way overlaps.

Index entry
-----------

Each way of each set holds one entry. Bits 108:1 have the same layout as a
backend transfer.

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
0          valid     entry is valid
32:1       volume    volume
64:33      region    region
72:65      start     first block in the region
80:73      len_m1    number of blocks minus 1
108:81     slot      DRAM slot of the first block
116:109    epoch     epoch at the install
127:117    parity    parity bit i is the XOR of bits j = 1 to 116 with (j - 1) mod 11 = i
=========  ========  ==========================================================

Parity leaves out the valid bit. A valid way with bad parity never hits. A
lookup whose set holds one or more valid ways with bad parity, whatever their
key, counts once in PARITY_COUNT.

An install or invalidate writes its set in one cycle. Bits 127:1 are the same
in every way written, the update's own entry: its volume, region, start and
len_m1, its slot (0 for an invalidate), the EPOCH value and the parity of
these, with bit 0 inverted while CTRL ``parity_inject`` is set. Only the valid
bit differs between the ways.

==============================================  ========================================
Way of the set                                  Written
==============================================  ========================================
chosen way of an install                        valid 1
valid, same volume and region, overlapping      valid 0
invalid, or with bad parity, whatever its key   valid 0 (release 1.2 on)
every other way                                 not written
==============================================  ========================================

An update can thus write all eight ways. The first install into a set after a
core reset, for example, writes its entry into way 0 and an invalid entry into
ways 1 to 7. Every valid way with bad parity is written, invalid unless an
install chose it for its entry, so the next install or invalidate of the set
clears those ways, and lookups that read the set after its write no longer
count them. An install that releases a stale fill does not write the set and
clears nothing. In releases 1.0 and 1.1 an update wrote only its chosen and
overlapping ways, so such a way stayed valid until an install chose it or an
update with its key overlapped it, and every lookup of its set counted.

The writes to invalid ways cannot be seen at the ports or in the registers. A
lookup, the way choice of later updates and PARITY_COUNT read bits 127:1 of a
way only while it is valid, and those ways stay invalid. No counter counts
SRAM writes. The writes fall in the update's write cycle, which releases 1.0
and 1.1 took as well, even when no way was written, so lookups get the SRAM
port in the same cycles as before. A lookup of the same set reads wholly
before or wholly after that cycle, and sees all of the update's write or none
of it (Requests that meet).


Latency and throughput
======================

Latency is counted in ``core_clk`` rising edges from the edge at which a command
transfers to the edge at which its first descriptor transfers. It is exactly 13
for every well-formed command that nothing holds back. A command is held back
by nothing when all of the following hold:

* ``desc_ready`` has stayed 1 since the oldest command still in flight was
  accepted,
* every command ahead of it that is still in flight was itself held back by
  nothing and yields two descriptors or fewer,
* no install or invalidate for one of its banks was transferred in the 256
  cycles before it.

A stream at one command a cycle with at most two descriptors a command meets
these conditions while no update arrives. An error descriptor keeps command
order and leaves at most 13 cycles after its command under the first two
conditions.

Under the same conditions the block accepts one command every cycle. The trim
stage emits at most two descriptors a cycle, all of one command, so a command
that yields more than two descriptors holds the stream for further cycles. An
install or invalidate takes its bank's SRAM for a read and, when it writes, a
write cycle, ahead of lookups.

Backend transfers never wait for descriptor space, so ``bk_ready`` keeps
rising while ``desc_ready`` is held at 0, and a backend that waits for
descriptors to be taken cannot deadlock the block. A full fill table never
stalls trimming either, because the miss then leaves without a fill tag.


Registers
=========

The registers are 32-bit words on the AHB-Lite slave. They live in the core
domain and are reached through a request and acknowledge bridge.

=======  ================  ========  ==========  ==============================================
Offset   Name              Access    Reset       Fields
=======  ================  ========  ==========  ==============================================
0x000    ID                RO        0x45524301
0x004    CTRL              RW        0x1         bit 0 alloc_enable, bit 1 parity_inject
0x008    STATUS            RO                    bit 0 core_ready, bits 12:8 fill count
0x00C    EPOCH             RW        0x0         bits 7:0 epoch (ECO revision only)
0x010    CMD_COUNT         RO, WC    0           accepted commands
0x014    HIT_COUNT         RO, WC    0           hit descriptors transferred
0x018    MISS_COUNT        RO, WC    0           miss descriptors transferred
0x01C    PENDING_COUNT     RO, WC    0           pending descriptors transferred
0x020    ERROR_COUNT       RO, WC    0           error descriptors transferred
0x024    INSTALL_COUNT     RO, WC    0           installs not dropped
0x028    INVALIDATE_COUNT  RO, WC    0           invalidates not dropped
0x02C    BK_DROP_COUNT     RO, WC    0           dropped backend transfers
0x030    PARITY_COUNT      RO, WC    0           lookups that found a valid way with bad parity
=======  ================  ========  ==========  ==============================================

* WC means that a write of any value clears the counter. Counters are 32 bits
  and wrap.
* Bits not named read 0 and ignore writes. Writes to ID and STATUS are ignored
  and answered OKAY.
* An access to any other word of the slave's 4 KiB window (0x034 to 0xFFC),
  and to 0x00C in the base revision, gets the ERROR response and does nothing.
  In releases 1.0 and 1.1 it read 0 and ignored writes with OKAY.
* Configuration and counters return to their reset values at a core reset.

CMD_COUNT and the descriptor counters count transfers as they pass the ports.
INSTALL_COUNT, INVALIDATE_COUNT and BK_DROP_COUNT count a backend transfer
when it leaves the backend port's two-entry buffer, two registers later, and
PARITY_COUNT counts lookups as they are checked. A read returns the counts at
the moment the core serves it. Every event that passed the ports 11 or more
``core_clk`` cycles before the read's address phase is counted, and no event
after the read's response is. Events in between may or may not be included,
and an event in the cycle of a clearing write may or may not be counted. Once
traffic has stopped, the counters are exact.

The 11 cycles cover the longest wait in the backend buffer. While updates are
held, a transfer waits there behind at most one other, and each leaves when
the hub has room. With every update going to one bank, room comes once in
three cycles (the bank's read, check and write) and is seen one cycle later,
so a transfer leaves within eight cycles and is counted three edges after
that.

AHB-Lite behaviour
------------------

A transfer starts when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1
at a ``fabric_clk`` rising edge. IDLE and BUSY get a zero-wait OKAY.

* A transfer with ``ahb_hsize`` other than 3'b010 or with ``ahb_haddr[1:0]``
  other than 0 gets one wait state and then the two-cycle ERROR response, and
  does nothing.
* A transfer to a word that the register map does not name gets one wait state
  and then the two-cycle ERROR response, and does nothing. It never reaches the core, so it
  is refused in reset and clearing too.
* Every other transfer holds ``ahb_hreadyout`` at 0 until the core has
  answered. The number of wait states is not fixed.
* While the core domain is in reset or clearing, the core answers every
  request with an error and does nothing. The master therefore gets ERROR
  exactly when the access did not take effect.

Because every access during reset or clearing gets ERROR, STATUS
``core_ready`` reads 1 on every read that completes with OKAY. Software finds
the core ready by polling any register until it answers OKAY.

Register writes act on traffic from the cycle the core performs them. Commands,
installs and trims in flight at that time may see the old or the new value of
``alloc_enable``, ``parity_inject`` or EPOCH.


Resets
======

Each reset pin is synchronized inside the block and then passes two more
flops, so each domain enters and leaves reset a few of its clock edges after
its pin changes. No port accepts a transfer while the logic behind it is in
reset.

Core reset alone
----------------

* Everything in the core domain returns to reset. Commands, descriptors, pieces
  and fills in flight are dropped. A command whose last descriptor has not
  transferred gets no further descriptor.
* ``cmd_ready``, ``bk_ready`` and ``desc_valid`` are 0 no later than the fourth
  ``core_clk`` edge after ``core_rst_n`` falls. A command or backend transfer at
  an earlier edge is accepted and then dropped with the rest.
* After ``core_rst_n`` rises, each bank clears every set (256 cycles) and the
  fill table is emptied. ``cmd_ready`` and ``bk_ready`` rise between 256 and 300
  ``core_clk`` cycles after ``core_rst_n`` rises, and a command or backend
  transfer at the first edge where they are 1 is served normally.
* Every register access while the core is in reset or clearing gets ERROR and
  has no effect. An access that overlaps the start of a core reset gets OKAY
  only if it took effect before the reset.
* Clearing ends at the edge where ``cmd_ready`` and ``bk_ready`` rise. An
  access whose address phase follows that edge gets OKAY, and one answered
  before it gets ERROR.
* Fill tags restart. Installs that carry tags issued before the reset are
  handled as in Requests that meet.
* An install or invalidate in flight is dropped with the rest. A dropped
  invalidate does no harm, because the index is cleared. Only data fetched
  before the reset can still be older than it, and the rules for the backend
  keep that data out of the index.

Fabric reset alone
------------------

* The core keeps running and traffic on the other ports goes on.
* ``ahb_hreadyout`` is 0 no later than the fourth ``fabric_clk`` edge after
  ``fabric_rst_n`` falls, stays 0 while the fabric side is in reset, and rises
  within six edges after ``fabric_rst_n`` rises. A master connected directly (``ahb_hready`` driven by
  ``ahb_hreadyout``) therefore holds an address phase until the slave is out of
  reset, and an access in the first cycle after the reset is served. Behind an
  interconnect, the slave must not be selected while its fabric side is in
  reset.
* From the fall of ``fabric_rst_n`` the slave sends no request to the core, so
  a master reset by the same pin may stop driving the bus at that fall. A
  write reaches the core only with write data that the master drove before the
  fall.
* An access in flight when the fabric reset starts is abandoned. The core
  completes a register access it had already started, so an abandoned write
  may or may not have taken effect. An abandoned write takes effect before the
  next access is served, or not at all.


Requests that meet
==================

Lookup and update of one set
  A lookup sees the set as it was at its own SRAM read, wholly before or wholly
  after each install or invalidate of that set. Updates of one bank are applied
  in transfer order, and lookups of one bank read in acceptance order, so a
  later command never sees an older state of a set than an earlier command.
  A command whose last descriptor transferred before an update's transfer did
  not see it. A command accepted after the update was applied sees it. Every
  update is applied within 256 ``core_clk`` cycles of its transfer. Between
  these bounds the order is free.

Updates of one bank
  Installs and invalidates of one bank take effect one at a time in transfer
  order, and each reads the set as the previous one left it. Back-to-back
  installs, and an install followed by an invalidate of the same blocks, give
  the same index as if each had completed before the next was sent. Updates of
  different banks are independent.

Invalidate and a fill in flight
  An invalidate marks overlapping fills stale when it arrives at the fill
  table, before the verdict of any later install. It arrives within 16 cycles
  of its transfer. A command accepted 16 or more cycles after the transfer is
  never trimmed against a fill that the invalidate made stale, and allocates a
  new fill whose miss descriptor leaves after the transfer. A command accepted
  earlier may get a pending descriptor on the old fill.

Invalidate completion
  The block gives no completion signal for an invalidate. Until both bounds
  above have passed, a command can still return the old data, through a hit in
  the index or a pending descriptor on a fill fetched before the invalidate.

Install and the trims of its fill
  Lookups that read the set before the install's write still get pending
  descriptors on the fill. Lookups that read after it get hits, or misses when
  the fill was stale. A lookup that read the set before the write is always
  trimmed while the fill is still valid, so an install never leads to a second
  fill for its own blocks.

Fill tags across a core reset
  After a core reset every fill is free. An install that carries a tag from
  before the reset releases a fill only if that tag names a valid fill with
  exactly its key. Otherwise it is written to the index and releases nothing.
  The key match cannot tell a fill from before the reset from a new one, so
  the rules for the backend forbid both cases.

Malformed and dropped transfers
  Error descriptors keep command order, and dropped backend transfers change
  nothing, so neither affects the outcome of other requests.


Rules for the backend
=====================

* The backend sends exactly one install for each miss descriptor that carries
  a fill tag, and never repeats it. The install carries that fill tag and
  exactly the descriptor's volume, region, start and length. With b the command's offset plus the descriptor's offset, the region
  is the command's region and the start is b when b is at most 255, and they
  are region + 1 and b - 256 otherwise. The install may carry any slot.
* The backend never installs data fetched for a miss descriptor with slot
  bit 5 at 0 (full table, ``no_alloc`` or ``alloc_enable`` 0). It returns that
  data to the reader only. An untagged install is always written, so an
  invalidate sent between the fetch and the install cannot protect the index.
* The backend never installs data fetched for a miss descriptor that
  transferred before ``core_rst_n`` last rose. Such a fill was lost in the
  reset. After the reset a new fill can get the same tag and key, and the old
  install would then release it before its own install. Its data may also
  predate an invalidate that the reset dropped.
* The chip drives ``core_rst_n`` to the backend as well as to the block, and
  the backend takes every core reset from it. ``bk_ready`` does not show a
  reset, because it can also fall without one. It only shows when the block
  takes backend transfers again.
* A command accepted up to 256 cycles after an invalidate's transfer may still
  get hits on the invalidated extent. The backend keeps the slot's data until
  every such command has completed.


Rules for the host
==================

* A storage write counts as complete for readers only 256 cycles after the
  transfer of its invalidate. The host orders the write's completion after
  that point, because reads accepted earlier can return the old data
  (Requests that meet, Invalidate completion).


Rules for the descriptor user
=============================

* A pending descriptor may arrive after the install of its fill was sent.
  The user therefore keeps each fill tag's completion and slot until a new
  miss descriptor carries that tag. All pending descriptors for a fill leave
  before the miss descriptor that reuses its tag.
* At a core reset the user drops every command whose last descriptor has not
  transferred, and forgets every fill tag.


Flush epoch (ECO revision)
==========================

The ECO revision adds EPOCH at 0x00C. A way hits only when its epoch equals
EPOCH, and every install writes the current EPOCH. Changing EPOCH makes every
entry written before the change miss. To change it, software must:

1. stop sending commands,
2. wait until every command's last descriptor has transferred,
3. wait until the backend has transferred every install it owes or intends,
   tagged or not, and then 256 ``core_clk`` cycles more,
4. write EPOCH and wait for the OKAY,
5. restart commands.

A zero fill count alone is not enough, because installs without a fill tag are
not counted and a command still in flight can allocate a fill after the count
was read.

The new EPOCH reaches every bank before the write's OKAY, so commands and
installs transferred after the OKAY see it. An install applied after the change
writes the new epoch, so its data must not predate the flush. Software never
reuses an EPOCH value while the index may hold entries written with it. A core
reset clears every entry and returns EPOCH to 0.
