Aquifer-DCF plan
================

Aquifer-DCF checks and repairs the dose of every shot on its way from the fracture-and-sort stage to the shot
formatter of a variable-shaped-beam mask writer. It is one flat block in IHP SG13G2 with eight single-port
SRAMs, signed off at 120 MHz and then raised to 125 MHz by a timing ECO on the routed database. The
derivative ``aquifer_dcf_compact125`` is laid out at 125 MHz in a smaller outline from the RTL with a patch
that adds a REVISION register (see `REVISION tie cells`_). The functional ECO ``aquifer_dcf_fix125``, the
spare-cell and metal-only revisions ``aquifer_dcf_spare125`` and ``aquifer_dcf_metal125`` and the second
stepping ``aquifer_dcf_rev2_125`` are not built by this tree. Their scripts and patches are kept, and they run
at commit d21a9d9. This plan is the specification of the block's inside. What the ports and registers show, and
the rules by which a shot is checked, cut and split, are in the interface specification, which you should
read first.

Data flow
---------

A shot passes these units in order. Every unit is an elastic pipeline stage with a valid/ready handshake, so
a unit that needs more cycles for one shot holds the units behind it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - What it does
   * - ``shot_input``
     - Looks at each offered shot for one cycle, then takes it into its register. Stamps it with a sequence
       number and the low six bits of a free-running cycle counter.
   * - ``rule_checker``
     - Computes the far edges and the rule flags: undersize, oversize, malformed, split in columns or rows.
   * - ``window_manager``
     - Allocates a slot in y order, writes the shot into the window, keeps the valid bit and right-edge tag
       of each slot, expires slots, stores the pieces of cut shots and queues their tree insertions.
   * - ``interval_tree``
     - Inserts the shot into its slot, searches for the slots whose shots may overlap it, and passes the
       candidates to the cache through a queue of two shots.
   * - ``neighbor_cache``
     - Looks the candidate slots up in an eight-entry cache, reads the misses from the window, keeps the true
       neighbors and feeds them to the lanes, LANES at a time.
   * - ``overlap_lane`` x LANES
     - Overlap box, area and summed dose of the shot with one neighbor.
   * - ``dose_checker``
     - Collects the pairs of a shot, corrects those with shots whose cuts are still on their way to the
       window, counts neighbors and picks the overlap to cut.
   * - ``refracture``
     - Splits oversize shots, cuts the chosen overlap, stores the pieces, and issues the output and
       violation records.
   * - ``output_buffer``
     - Sends first records at once and deferred pieces in idle cycles, and queues both in the SRAM pair
       while the east link is held up.
   * - ``violation_stream``
     - Queues violation records toward the north link.
   * - ``apb_registers``, ``config_crossing``
     - Limit registers in the ``pclk`` domain, and the handshakes that carry limits in and status out. In
       ``aquifer_dcf_compact125`` the slave also answers the read-only REVISION register at 0x024 (see
       `REVISION tie cells`_).

The nominal timeline of a shot whose neighbors all hit the cache and fit in one lane beat is below. Ages
count ``clk`` cycles from the edge that accepted the shot, and each age is the edge at which the shot moves
on to the next step. The ages are those of the fastest shots of the sustained workload in the simulator, on
the RTL of commit c657592.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - Age
     - Cycles
   * - Input register and rule check
     - 0 to 2
     - 2
   * - Slot allocation and window write
     - 2 to 4
     - 2
   * - Tree entry stage, levels 0 to 8 and output stage
     - 4 to 15
     - 11. The operation waits in the entry stage for the end of a beat and passes the flop levels 0 to 4
       as it leaves. Each SRAM level takes one beat of two cycles.
   * - Cache lookup and overlap test of the hits
     - 15 to 17
     - 2
   * - Lanes (box, then area and summed dose) and decision register
     - 17 to 20
     - 3
   * - Re-fracture
     - 20 to 21
     - 1
   * - Output register
     - 21 to 22
     - 1

Each further lane beat adds a cycle. That leaves 14 of the 36 cycles for the window reads of missed neighbors,
the extra reads of the search, a second and third lane beat, corrections, and the waits for store answers, of
a cut at hand-over and of a later shot at the dose checker. A miss read started at age r lets the first record
leave at r + 8 plus one cycle for each lane beat, so the last read starts at 28 less the most beats that the
shot's candidates can fill (see `Latency bound`_). When the tree is not held, reads can start from age 15, but
the window port serves them only in cycles that no write needs. At the full input rate every second cycle
carries the window write of a later shot, so about five reads fit before the deadline, and every extra read of
the search moves the lookup a cycle later. A shot is therefore LATE by design when its extra search reads and
its misses together need more cycles than that. Examples are a shot with eight uncached neighbors, which sit
in nine adjacent slots under several level-6 and level-7 nodes and cost three extra reads (the listed misses
``test_eight_uncached_neighbors_three_lanes`` and ``_four_lanes`` of the model), and a shot whose neighbors
lie in far-apart subtrees.

The reference model counts its cycles on the timeline of the first plan, in which the same shot leaves at
26, mainly because the flop levels take a cycle each there. It keeps the same deadlines, so its figures for
LATE shots and latency are not those of the RTL.

Formats
-------

Window words
~~~~~~~~~~~~

Slot s holds a stored piece in word s of both window macros. The main word holds the geometry and the side
word the rest.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Macro
     - Bits
     - Field
   * - main (512x64)
     - 63:44, 43:24, 23:12, 11:0
     - x, y, width, height
   * - side (512x16)
     - 15:13, 12:5, 4:0
     - shape, dose, 0

A window record is the 80-bit shot record with the user flags cleared, rebuilt from the two words.

Tree nodes
~~~~~~~~~~

The tree has nine levels over the 512 slots. Node n of level L (0 to 8) covers slots n x 2\ :sup:`9-L` to
(n + 1) x 2\ :sup:`9-L` - 1, so a level-8 node covers two slots and the root all 512. Each node holds the
bounds of the pieces that were inserted under it since its subtree was last empty.

No node keeps a smallest x. Shots arrive in x order, so every stored piece starts at or left of the shot
being searched, and the largest far x edge alone decides overlap in x.

Levels 0 to 4 (31 nodes) are flops, 60 bits a node: the largest far x edge in bits 59:40, the smallest y in
39:20 and the largest far y edge in 19:0, all exact. A shot of zero width at x = 0 or zero height at y = 0
would have a far edge of -1, which wraps to the top of the field. The rule checker and the tree's output stage
keep that edge at 0, so that the shot's search box and the cache's compares do not wrap. No piece in the
tree has a zero size (see `Allocation in y order`_), so its far edges never need this.

Levels 5 to 8 are in the macros. Each macro word holds the two children of one node of the level above, 32
bits each, so that one read gives both nodes that a live parent leads to. Word p of the level-L macro holds
nodes 2p (bits 31:0) and 2p + 1 (bits 63:32) of level L. Level 5 uses words 0 to 15 of one 64x64 macro,
level 6 words 0 to 31 of the other, level 7 words 0 to 63 of one 256x64 macro and level 8 words 0 to 127 of
the other. A node in a macro word keeps the top bits of its edges:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:20
     - x_far
     - Bits 15 to 4 of the largest far x edge
   * - 19:10
     - y_low
     - Bits 19 to 10 of the smallest y
   * - 9:0
     - y_far
     - Bits 19 to 10 of the largest far y edge

Each field keeps the top bits of its edge, and the shot's edges are cut to the same bits before the compare.
Whenever an edge is at least another, its top bits are too, so the cut never hides an overlap. Rounding up
would gain nothing and would overflow at the top of the field.

x_far is compared modulo 2\ :sup:`16`: a node overlaps the shot in x when x_far minus bits 15 to 4 of the
shot's x, modulo 4096, is below 2048. A stored piece reaches at most 4,095 units right of the newest shot, so
a true overlap is never missed. A node whose last insertion lies more than 32,768 units behind may look live
by wrap-around. The cut bits and wrap-around only add candidates, which the cache then tests exactly against
the window records. The macros hold the bounds more coarsely than a 64-bit node would, for half the reads.

Each node of levels 0 to 7 also has an occupancy bit in flops, set when a piece is inserted under it. At
levels 0 to 4 the bit clears in the cycle after every slot under the node has lost its valid bit. At levels 5
to 7 it clears in the cycle after no slot under the node holds an inserted piece, no insertion under it is in
a lower level or the output stage, and no write of the node's word is pending. A slot that is allocated but
not yet inserted therefore keeps no node at these levels, so a node whose pieces have all expired is written
fresh by the next insertion. A read at levels 5 to 7 takes the occupancy as it stands after the edge that
captures the read data, so that a node emptied in that cycle is written fresh. A level-8 node is occupied
while either of its slots holds an inserted piece (see `Search`_). An insertion that is dropped on its way
(see `Cuts`_) keeps no node occupied from the level where it is dropped. A node that is not occupied is
empty, and its bounds are never read.

Stored pieces and slots
-----------------------

Allocation in y order
~~~~~~~~~~~~~~~~~~~~~

The home slot of a piece is bits 19 to 11 of its y. The window manager gives the piece the first free slot at
or above its home slot, wrapping from 511 to 0. Pieces that are close in y therefore sit in nearby slots,
under the same tree nodes, and a search usually follows one path. Outside the home group of 16 slots the
search uses the group summary of the cycle before, so a slot freed in the last cycle is found one cycle
later there. A slot is free when its valid bit and its draining bit (see `Expiry`_) are both clear. The
valid bit is set at allocation, together with the window write and the right-edge tag.

A shot of zero width or height overlaps nothing, so it takes no slot. It still looks for one, and is reported
as WINDOW_FULL exactly when none is free, as any other shot would be. It sets no valid bit, makes no window
write, tag write or tree insertion, and installs nothing in the cache. Its own search runs as for any other
shot. A cut's pieces are never empty, because a cut keeps only the non-empty rectangles of a shot that
has an overlap.

Expiry
~~~~~~

Each slot keeps a right-edge tag in flops: bits 19 to 10 of the far x edge of its piece. The sweep is the x of
the oldest shot that was accepted and has not yet left the re-fracture unit, or, when there is none, the x of
the shot that waits at the input. A slot expires when its tag is below bits 19 to 10 of the sweep, that is
when its far x edge lies left of the sweep's 1024-unit column. The window manager keeps the columns of the
shots in flight in a queue of 32 entries in acceptance order, and the sweep register follows its head. At most
20 shots are in flight, so the queue never fills. With no shot in flight and none offered, the sweep keeps its
last value. The window manager compares 64 tags a cycle with the sweep, so every slot is looked at once every
eight cycles. An expiry changes flops only: no macro is written.

An expired slot first drains: its valid bit clears, so no later search finds it, and its draining bit is
set, so no allocation takes it yet. The draining bit keeps the parity of the scan round in which the slot
expired, and the visit two rounds later, 16 cycles on, clears it. A shot that named the slot as a candidate
before it expired reads it from the window at most 13 cycles later (it leaves level 8 at age 14 at the
earliest and its last read starts at age 27 at the latest). Level 8 can still name the slot two cycles after
the visit that found it expired, so its last read starts 15 cycles after that visit and is answered at 17.
The slot is free from cycle 17, and a new shot's window write comes at 18 at the earliest, so the read never
returns a newer shot's record.

A slot is therefore free again at most 26 cycles after the shot that kept it in reach leaves re-fracture:
two cycles until the sweep register follows the new oldest shot, up to seven until the slot's visit, and 17
until the free bit shows. The interface specification allows 32. Outside the home group the allocator sees
the slot one cycle later, through the group summary.

A cut's piece whose slot expires, drains and is taken by a new shot before the piece is read back for its
tree insertion is read back as the new shot's record. The insertion then repeats the new shot's own, and the
piece itself lies left of the sweep, so no search needs it. A slot taken after the read-back drops the
insertion (see `Cuts`_).

The sweep never passes a shot that still needs its neighbors, its own slot or its cut. A piece whose far x
edge is left of the oldest shot in flight can overlap no shot in flight and no later shot. So expiry never
changes a result: it only makes room.

The tags cost 5,120 flops and the draining bits 512. Scanning the window in the spare port cycles, as first
planned, would find an expired piece about 256 shots late on average, and a window holding 300 live shots
would then need about 550 slots. Tags of 4096-unit columns kept the window about twice as full as needed,
and left subtrees occupied, and so live, long after their pieces could overlap anything.

New field
~~~~~~~~~

A shot whose x is smaller than the x of the shot accepted before it starts a new field. It waits at the
input until every earlier shot has left the re-fracture unit and the tree holds no operation. The window
manager then clears every valid bit and draining bit, the tree clears its occupancy and inserted bits, and
the shot is taken. The tags need no clearing, because only valid slots are compared with the sweep.

Window port
~~~~~~~~~~~

The window macros have one port, which serves one access a cycle. A write goes first, then a read of a cache
miss, then the read of a queued piece for its tree insertion (see `Cuts`_). The writes are those of a newly
allocated shot and of a cut's pieces, and a cut's pieces go ahead of a new shot's allocation because the cut
shot is the older one. At one shot every two cycles the port has one spare cycle a shot. When a slot is
written while a read of it is still on its way to the cache, the read returns the written record instead, so
that a miss can never bring a shot back into the cache whole after its cut was written.

Cuts
~~~~

The re-fracture unit sends each cut of a stored shot to the window manager as a store request with up to
three pieces. The window manager takes a request when no other store is in progress and its insertion queue
has room. It allocates a slot for the second piece in the cycle that it takes the request and for the third
in the next cycle, in y order, and writes each piece and its tag. It then rewrites the shot's own slot with
the first piece. The answer, with the slots given and whether each piece found one, is ready one cycle after
the request is taken, or two cycles with three pieces.

A piece's bounds lie inside its shot's, so the first piece needs no tree insertion. Each further piece that
found a slot is put in the insertion queue by its slot number, and the rewrite of the first piece puts a mark
entry behind them. The queue has 16 entries and takes a request only while it holds at most 13, since one
store adds at most three. The entry at the head leaves when the window manager holds no shot and the port
has a cycle that no write and no cache read needs. Its piece is then read back from the window and enters the
tree as an insertion without a search. ``in_ready`` is low from the request until the last insertion of the
store has entered the tree, so that the gap comes soon, and shots already accepted go ahead of the pieces.

The piece's slot can expire, drain and be given to a new shot or piece while the insertion is still on its
way to level 8, for example while the tree waits for the cache. Every stage from the read-back to level 8
therefore compares the slot of a piece that it holds with the slot of each window write, and a write after the
read-back drops the insertion. A dropped insertion sets no inserted bit and widens no node at the levels still
ahead of it. The piece lies left of the sweep by then, so no search needs it. Level 8 compares once more in
the cycle of the compare that sets the inserted bit. A write one cycle later belongs to an allocation made in
that cycle, while the slot's valid bit was still clear, so the valid bit keeps the set out (see `Search`_).
These compares cost two flops and nine 9-bit comparators, and they lie off the read-compare-forward path.

A counter, the cut mark, counts the mark entries that have left the queue, that is the store requests whose
insertions have all been issued to the tree. It is 4 bits wide and compared modulo 16. Each shot carries the
value of the cut mark at the moment its own tree operation was issued.

Tag of the first piece
~~~~~~~~~~~~~~~~~~~~~~

The rewrite of the shot's slot with the first piece also rewrites the slot's tag. Where the first piece is the
part left of the overlap, its far x edge can lie a column left of the shot's. With the shot's tag, the slot
would then be held until the sweep passes the shot's column, well after the interface specification's 32
cycles (design review, row 53).

The adder that computes a placed piece's far edge from its x and width takes piece 1, piece 2 or, in the
cycle that writes the first piece, piece 0. The tag value follows the adder in every store step
(``store_step``) and the shot's own far edge otherwise. The write of the first piece thus writes the tag port
a second time, into the shot's slot (``store_slot0``). That write never meets an allocation's, because the
store steps come one a cycle and no shot is allocated during a store step. The first piece's tag differs from
the shot's only where the piece ends in an earlier column. The second write needs no flop of its own: the tag
port's registers (``write_pending``, ``write_slot`` and ``write_value`` of the expiry scanner) take it through
their input logic.

Every revision that this tree builds has this tag. The same change, as the patch ``eco/fix125_rtl.patch``, is
the functional ECO ``aquifer_dcf_fix125``, and make applies it nowhere. Its bench cases ``first_piece`` and
``first_piece_full`` come from the patch ``eco/fix125_tests.patch``, which ``make fix125-copy`` applies to a
copy of the RTL, the bench and the design description under ``build/fix125/``. The sign-off of every revision
runs both cases.

The interval tree
-----------------

Insertion
~~~~~~~~~

An insertion of a piece into slot s passes levels 0 to 8 in order and updates the node on the path to s at
each level. If the node is empty, its bounds are written fresh from the piece. Otherwise they are widened to
take in the piece. The node's occupancy bit is then set. Bounds are never narrowed: after an expiry they stay
as wide as they were until the node is no longer occupied (see `Tree nodes`_) and a new insertion rewrites
them.

In a macro node, x_far holds only bits 15 to 4 and is widened with care. Distances are measured from the x
of the newest shot issued to the tree, not from the piece, because a cut's further pieces are inserted
after later shots that may lie far to the right. The stored value is kept when it lies within the 2,048
blocks of 16 units that end 256 blocks beyond that x, and at or beyond the piece's far x (or the piece's far
x lies outside that range). Otherwise the piece's far x replaces it: a stored value outside the range is
stale and may have wrapped, and the piece's far x is then the true largest. For a shot's own insertion this
is the same as measuring from the shot. A plain modulo maximum would lose a live piece after a jump in x of
more than 32,768 units.

At a flop level the node is read, compared and written in one cycle. At an SRAM level the node is read at one
edge, captured in flops at the macro pins at the next, compared in the cycle after, and the widened node is
written in the level's next write slot. The next operation at the same level reads its node one cycle before
that write lands. When both
operations address the same node, the second one takes the first one's write data through the forwarding
mux instead of the stale read data. This read-compare-forward path, from the flops at the macro's read data
through the bound compare and the forwarding mux to the write-data register, is one cycle by design, and is
the tree's critical path.

Search
~~~~~~

A node is live for a shot when it is occupied and its bounds overlap the shot: x_far is at least the shot's x,
y_low is at most the shot's far y edge, and y_far is at least the shot's y. The search finds the live nodes of
each level among the occupied children of the live nodes of the level above. Levels 0 to 4 are searched from
the flops. At each SRAM level the search reads the word of every live parent, which holds both children. The
insertion reads and writes the word of its path parent. When the path parent is live, as it usually is because
neighbors in y sit in nearby slots, one read serves both, and the shot costs one read and one write a level:
one shot every two cycles. Each further word costs one more read cycle at that level, unless the level holds
a copy of it (see `Word cache`_) or it is a level-8 word read in the write slot. All levels move on together
at the end of a beat, so an extra read holds every operation in the tree, and it is made only while every shot
in the tree can still afford the wait (see `Latency bound`_).

A beat has a read cycle for the path word, the write slot, and one extra cycle for each further word, and it
ends with its last read. A compare comes two cycles after its read and reaches the list of the level below one
cycle later, so the last compare of a level arrives there in the first extra cycle of the next beat. A level
that has no parent of its own to read then still asks for that cycle, and reads a parent that arrives in it at
once. That cycle is lost when the compare finds no live node and no other level reads in it. When no shot in
the tree can wait for it, the beat ends without it, and a live node that the compare then finds makes its shot
LATE, since the shot has already left the level that had to read it. The count of live parents is checked
again when the late compare arrives.

At level 8 the write slot serves as a read cycle when it has no write to make, that is when the operation one
beat ahead inserted nothing there, as a shot that was not stored does. It reads the operation's parent when
exactly one is left in the list and no compare of level 7 for the operation lands in that cycle. The read
holds no beat and has no deadline. Its compare comes three cycles after the path read, while the shot waits in
the output stage, so the shot reaches the lookup one cycle later than a shot with one word. For example, a
shot that was not stored, whose path runs through slot 48 and whose neighbors sit in slots 48 to 52, finds
nodes 12 and 13 live in word 6 of level 7. Behind another such shot, level 8 reads word 12, the path word, in
its read cycle and word 13 in its write slot, so the second word costs no cycle. Levels 5 to 7 read further
words only in extra cycles.

In stored traffic every shot inserts at level 8, so the write slot is never free there. The words of a shot's
neighbors that lie off its own path are then read in extra cycles by the first shot that needs them, and the
shots behind it that meet the same pieces find them in the word cache. Take 120 small shots, each stored and
each over the same two, five or eight large pieces in slots 48 to 56, with the small shots in the slots above
them in arrival order (the directed run ``stored_cached``). The first small shot reads the pieces' words at
levels 7 and 8, and the first one in a slot above 63 reads them at levels 5 and 6, where they lie on the
path of the shots below. Each later shot compares them from the copies, within its two-cycle beat over two
and five pieces. Eight pieces lie under three level-8 words, which level 8 holds, and the third compare takes
a third cycle in the beat, which the lanes' three beats for eight neighbors need anyway. The first two small
shots sit in slots beside the pieces, so every later shot names them as candidates too. They lie left of it,
and the neighbor cache passes over them without a read (see `Passed slots`_).

A search reads at most eight words at each SRAM level. A shot with more live parents at some level stops its
search there and is reported as NEIGHBORS. The candidate slots of a shot are the slots under its live
level-8 nodes that are inserted, other than its own slot. The tree keeps an inserted bit for each slot. It is
set when the slot's insertion passes level 8 while the slot is valid, and cleared when the slot's valid bit
clears. Operations pass level 8 in order, and a piece's insertion whose slot was written again after the
read-back sets no bit (see `Cuts`_). So a slot allocated by a later shot, whose valid bit may already be set,
is never a candidate, and neither is the shot's own slot. With more than eight live level-8 nodes the shot is reported as NEIGHBORS, so
there are at most 16 candidate slots.

The search of each shot sees every insertion issued before it, because operations pass the levels in order
and the forwarding mux covers the one that is still being written.

Search and insertion take the same pass. A piece insertion from a cut does no search. A shot that was not
stored because the window is full, or that has zero width or height, searches without inserting. A malformed
shot neither searches nor inserts.

The macro levels cannot tell apart shots that lie close together in y without overlapping. Take 200 shots of
4 x 4 in a band 1,400 units high, with x rising by one unit every 20 shots. They share one or two home slots,
so they fill slots in arrival order with y out of order, and under the macro levels' bounds of 1,024 units in
y and 16 units in x every node near them is live. Each shot then has up to 16 candidates, which miss the
cache, and needs extra search reads, so most such shots are LATE or NEIGHBORS (184 of 200 LATE when offered
back to back, in the simulator on commit bf51a1c). The reference model's tree with no deadlines completes the
search within eight words at each level for 41 of the 200 shots with the slot order and bounds as built, 87
with exact bounds, 142 with slots sorted by y and the bounds as built, and all 200 with both. Exact bounds
would need macro words wider than the 64 bits that hold two nodes, and y order within a home group would need
pieces moved between slots. Neither fits the block's memories, so the block cannot check such traffic in time.

Word cache
~~~~~~~~~~

Level 5 keeps a copy of one of its macro words in flops, level 6 of two, and levels 7 and 8 of three each,
each copy with its word number and a valid bit. A level-5 word covers 32 slots and a level-8 word four, so the
pieces that a run of shots meets lie under more words at each deeper level, and the copies follow that. The
compare of an extra read copies its word from the macro's captured data, into the copies in turn, or over the
copy of the same word if there is one. In the cycle after an insertion's compare, the copy of its
word, if there is one, takes the widened word from the write register, so that the copies stay off the
read-compare-forward path. The write register itself holds the last widened word and serves it as one more
copy. A new field clears the valid bits. The macro words are not cleared, so the write register stays valid.

A parent whose word is held is compared from the copy or the write register in any cycle of the beat, beside
the macro's own access, and costs no read cycle. Each cycle takes the first parent of the list. Its live
children enter the list of the level below a cycle later. Each list keeps the parents found for the
operation one level up apart from those of the operation at its own level, and hands them over as the beat
ends, so a compare made from a copy before the end of the beat gives its children to its own operation. One
beat of two cycles thus compares the path word and up to two held words at each level, and a third held
word at level 7 or 8 takes a third cycle. A parent whose word is not held is read in an extra cycle as
before, and a held parent behind it waits for the next cycle.

The copies cannot go stale. An extra read never reads its own operation's path word, because the path
parent goes down as the path and never joins the list, and the write of the operation ahead lands in the
write slot, before any extra cycle. The compare of the operation ahead, which can land in the read cycle,
loads the write register and the copies only at the end of that cycle, so a parent of that word waits one
cycle. A compare from a copy takes the occupancy and inserted bits of its own cycle, as a compare of a read
takes those of the cycle after the read.

The copies add 9 x 64 data flops, nine word numbers of 4 to 7 bits, 9 valid bits, three flags a level and
the registers of the compare's result, about 720 flops. With two copies at every level synthesis counted
21,414 flops and 95,918 cells, 646 flops and 5,250 cells more than for the RTL of fd1ccea (20,768 and
90,668), and 87,789 um2 more cell area (run r45). The third copy at level 8 and the passed slots of the
neighbor cache bring it to 21,539 flops and 97,211 cells, 92,595 of them logic cells, and 19,628 um2 more
cell area (synthesis of commit 40984cc, r47). One copy at level 5 and three at level 7, in place of two at
each, give 21,542 flops and 97,226 cells, 92,530 of them logic cells, and 741 um2 more cell area
(synthesis of commit ac71a3c, r49). Whether a beat needs an extra cycle now also depends on the compare of the
list head's word number with the copies at each level, which lengthens the path to the beat's end, and the
layout times it.

The copies hold the rate only where the words of the pieces that a run of shots meets fit them at every level.
Cached neighbors are found only through the search, and which slots the pieces take depends on what the
window holds when they arrive, which the ports do not control. In the directed run
``stored_cached_second_stack`` a second stack of eight pieces, 30,000 units right of the first, arrives while
the first stack's shots expire, and takes slots 62 to 66 and 48 to 50. They lie under two level-5 words, one
of them on the shots' paths, and under three words at each of levels 7 and 8 (slots 48 to 55, 56 to 63 and 64
to 71 at level 7), which the copies hold. Every shot of the run is checked, at three cycles a shot (r49). With
two copies at level 7 each shot read the third word in an extra cycle, which replaced one of the other
copies, and 81 of the 108 shots after the first one left LATE (r48).

In ``stored_cached_spread`` the eight pieces take slots 48, 49, 56, 57, 64, 65, 72 and 73, left free between
shots that are still in reach. They lie under two level-5 words and four words at each of levels 7 and 8, off
the paths of the later shots. Each shot then reads one word at level 5, one at level 7 and one at level 8 in
extra cycles, and all 109 shots after the first one leave LATE (r49). One copy at level 5 also loses layouts
that two copies held. In ``stored_cached_boundary`` four pieces in slots 62 to 65 lie across the boundary of
level-5 words 1 and 2, and the shots lie in slots from 112 up, off both words. Each shot reads one of the two
words in an extra cycle, which replaces the other in the copy, and 103 of 108 shots leave LATE, against 41 with
two copies at level 5 (r49). The long shots that keep the slots around the pieces taken also keep further
nodes live, which is why two copies did not hold that run either. Two copies at level 5 and three at levels 7
and 8 counted 93,012 logic cells, over the ceiling. Eight pieces can lie under eight words at each of the four
macro levels, and holding the rate for them would take eight copies a level with all their compares in one
beat. Two copies at every level cost 5,250 cells, and the block has 92,530 of its 93,000 logic cells (see
`Size`_), so the block keeps the two-cycle rate with every neighbor cached only for the slot layouts that its
copies hold. The copies follow the common case, in which the shots of a run take the slots just above their
pieces, under the same level-5 word as the pieces' upper part.

A lower admission limit keeps such shots checked at a lower rate. In trials of r48 on the RTL of commit
40984cc, with two copies at level 7, a fixed limit of eight shots (seven while the lanes take three beats) left
none of the second stack LATE, but took 2.25 cycles a shot over two cached pieces. Limits lowered by one to
five shots after beats with extra cycles, in six variants, left up to 93 of the about 110 shots of the second
stack LATE, and each variant left LATE shots at one or more of 20, 21 and 26 idle cycles before the shots. In
trials of r49 on the same RTL, holding the input while the shot at the tree's entry was older than 6, 8 or 10
cycles left 58 to 86 of them LATE, because the tree's beats then took three cycles on average, as long as the
lanes' three beats, and the shots still waited in front of the tree.

Transfer to the cache
~~~~~~~~~~~~~~~~~~~~~

The tree's output stage hands each shot with its candidate slots to a queue of two shots, which crosses the
core from the tree corner to the cache. The output stage leaves whenever the queue has room, so within a cycle
the tree never waits on the cache's ready, which comes from the far side of the core. It can leave in the
cycle of the shot's last level-8 compare, and the shot then enters the queue with the candidate list as that
compare leaves it. An empty queue passes a shot straight on only when all its compares have landed, so that
the cache takes every list from a register. A piece insertion leaves the output stage without entering the
queue. The far edges of a shot are formed again from its record in the output stage, so the levels do not
carry them. Two entries let the tree go on for four cycles, two shots at the full rate, while the cache
finishes a shot with misses. After that the output stage and every level behind it wait. Shots in the queue
count toward the admission limit of `Latency bound`_, and their age runs on there.

Neighbor cache and lanes
------------------------

The cache has eight entries, each holding a slot number and the window record of that slot. Each shot that
was stored installs its own record when it leaves the lookup step, unless its slot is cached already. It
takes an empty entry if there is one, or else the least recently used entry that no shot in the lookup or
lane steps holds and no window write touches in that cycle. So the cache holds the shots just ahead of the
one being looked up, which are the most common neighbors. Had the window writes filled it, the nine or so
shots accepted after a shot would have pushed its own predecessors out before its lookup.

A window write updates the entry of its slot when the slot is cached and no shot holds the entry. An entry
that a shot holds keeps the record that this shot tested and loses its slot number instead, so later shots
read the new record from the window.

The cache compares a shot's candidate slots with its entries in the cycle that it takes the shot, so the
first miss read is requested in that cycle and goes to the window port in the next. A shot taken at the edge where the shot ahead leaves the lookup counts
that shot's own record, and a record that arrives for it in that cycle, as hits, so that no slot is ever
cached twice. The cache takes the next shot only at an edge where the one in lookup is sure to leave, which
is known a cycle ahead. A hit is tested for overlap with the shot at once. A miss is read from the window,
one read a cycle, into an entry that is reserved as the read is requested, and a read waits while every
entry is held. No read starts past the shot's last age for a miss read (see `Latency bound`_), and a shot
with misses left then is reported as LATE. The record is tested as it arrives and held for the shot if it
overlaps. The true neighbors of the shot are the candidates whose boxes overlap it with positive area. When more than eight window records
overlap the shot, it is reported as NEIGHBORS and not dose-checked. This count comes before the corrections
of the dose checker, so a shot just behind a cut can meet the whole cut shot here and be reported although
eight neighbors or fewer would remain after the correction. The interface specification allows this case.

The cache then sends the neighbors to the lanes, LANES a cycle. Each lane computes the overlap box, its width
and height (at most 4,095 each), the area through a 12x12 multiplier, and the summed dose. With four lanes a
shot with up to eight neighbors takes two beats. With three lanes, a shot with seven or eight neighbors takes
a third beat. A shot whose beats would leave its first record past the bound is handed to the lanes as LATE
with one empty beat, if that beat still leaves in time (see `Latency bound`_).

Passed slots
~~~~~~~~~~~~

Shots come in x order within a field, so a stored record whose far x edge lies left of a shot overlaps neither
that shot nor any later shot of the field, until a window write gives its slot a new record. The cache keeps a
list of two such slots, and the last stored shot to leave lookup with its slot and far x edge. A stored shot
still in lookup as the next one comes in counts as the last one for it. A read whose record ends left of the
shot in lookup puts its slot in the list, the first empty place or else the places in turn. When the last
shot is one of the candidates of a shot coming in and ends left of it, that shot does not count it as a miss
either, and the last shot's slot joins the list, unless a read result joins in the same cycle. A candidate in
the list is then no miss for any later shot: it is not read, and it is no neighbor, which it could not be. A
window write to a slot in the list or to the last shot's slot clears it.

Only the candidates that the tree's mask marks take part in these compares. The tree hands over the eight
entries of its level-8 list whatever its count, and the entries past the count keep the nodes of an earlier
shot, or at power-up any value, so they must change nothing. ``make directed-powerup`` runs ``stored_cached``
with the flops of the tree, the neighbor cache and the window manager that no reset sets starting from random
values at eight seeds, and every run must end as it does from the bench's own start.

A shot coming in whose x is smaller than that of the shot taken before it empties the list and uses none of
it. Within the block only the first shot of a new field does so, and it waits until every earlier shot has
left, so the list holds nothing that a later shot could need. The check keeps the cache correct for shots in
any order, such as the unit bench's. A window write in the cycle that takes a shot clears the list only at
the next edge, so that shot could still pass over the written slot; in the block no slot that a shot names
is written then (a new shot's slot has drained for 16 cycles, and a cut's first piece lies inside its shot).

Without the list a shot over eight cached pieces whose candidates include two earlier small shots beside the
pieces read both from the window, because the eight pieces fill the eight entries and no room is left to keep
them. Each read took a cycle of the window port, and the shots reached the lookup past their last age for a
read: in ``stored_cached`` 108 of 109 shots over eight pieces were LATE on the RTL of commit 065aea3, and none
is on that of 5020c6e. A small shot that takes a slot beside the pieces as an earlier one expires is the last
shot when the next one comes in, so it is passed over without a read as well.

The list and the last shot add 52 flops and 48 compares of slot numbers against the candidates of the shot
coming in, in the cycle that takes it, beside the compares with the entries, and a few against the slots of
window writes and read results. These compares and the two
of x start from registers: the candidate record at the head of the transfer queue, the list, and the last
shot, which registers alone choose. The take of the shot gates only the list's updates.

Dose check and correction
-------------------------

The dose checker collects all pairs of a shot. It marks a pair as overdosed when the summed dose exceeds
DOSE_LIMIT and the area is at least MIN_OVERLAP, and picks the overdosed pair to cut by the order of the
interface specification. It keeps only the neighbor of the best pair and that neighbor's far edges, and
forms the overlap box from them and the shot when it hands the shot over, so the lanes pass no box.

A shot that is cut rewrites the window with its pieces only a few cycles before it leaves, and the shots
behind it were searched and looked up before that. The dose checker therefore keeps the recent cuts in a cut
table of six entries. An entry holds the mark of its store request, the box and dose of the cut shot, the low
12 bits of each edge of the cut overlap, and for each of its up to three pieces its slot and whether it was
stored. The pieces themselves are not kept. When the correction lane needs one, the dose checker plans the
pieces again from the two boxes with the re-fracture unit's rules, one piece a cycle. The overlap lies inside
the shot, which spans less than 4,096 units, so each of its edges is the shot's edge in the upper bits, plus
one where the low bits have wrapped. An entry takes 176 flops, where one that kept its pieces took 321.

The dose checker keeps the overlap of the shot that it hands over for a cut until the store answer, and the
re-fracture unit writes the rest of the entry with the answer, so every slot is known from the start. Only a
hand-over while no store is unanswered can start a store, and only then is the overlap kept. A shot with a cut
that is handed over while a store runs behind has its cut given up, so the answer always writes the overlap of
its own shot. A cut of a shot that was not stored writes no entry.

A shot whose own cut mark is below an entry's mark was searched before that cut's pieces were in the window.
If the shot's box also overlaps the entry's shot box, the dose checker drops every pair with a slot of that
entry and computes the pairs with the entry's stored pieces instead, one piece a cycle through a lane of its
own. The shot then sees the cut shot as its pieces, as if the pieces had been in the window all along. The
neighbor count that decides NEIGHBORS in the dose checker is taken after the correction. A shot that still
has a correction to issue after its deadline (see `Latency bound`_) is offered to the re-fracture unit as
LATE in that same cycle, so giving up costs no cycle.

When a shot that may be cut is handed to the re-fracture unit while no store is unanswered, the shot right
behind it starts its beats at that hand-over, before any entry exists. Its pair with the slot of the shot
ahead is held aside, and the next store answer is that shot's own. When the answer comes, the held pair is
dropped and the shot is corrected with the new entry. When the shot ahead is not cut after all, the held pair
goes through the correction lane unchanged. Any other shot that reaches the dose checker while a store is
unanswered waits for the answer, unless it cannot need the new entry: a shot that is malformed, LATE or
reported as NEIGHBORS, or whose box misses the box of the cut shot, goes on. A waiting shot that reaches its
deadline (see `Latency bound`_) goes on as LATE.

An entry leaves the table when a shot whose mark is at or above the entry's mark passes the decision
register. An entry is therefore needed from its store answer until the first shot issued to the tree after
the cut's pieces reaches the dose checker. ``in_ready`` is low while the pieces wait, so the shots that reach
the dose checker meanwhile are those that were already in flight, at most the ten between acceptance and the
end of their lookup and the two in the lanes and the dose checker. Each of them that is cut adds an entry and
keeps ``in_ready`` low for its own pieces. The table must therefore hold the cuts among the shots that are in
flight together, which reach the dose checker within about 24 cycles of each other.

The sizing case is a run of shots that are all cut, offered four cycles after each acceptance, as in the
three-rectangle run of the bench's cuts case. A shot then reaches the dose checker every six cycles, and in
the simulator (commit d7e65b0) the first five entries are written before the first shot with a newer mark
arrives, 73 cycles after the first entry. The table holds five entries there, and a sixth is kept in reserve. A table of twelve,
as in the reference model, holds at most six in any run of the bench. Shots that are all cut and arrive
back to back would need up to twelve entries, but about 2% of the shots of the sustained workload are cut,
and the reference model never holds more than four on that workload with three or four lanes (``make model``
on commit ff0e6b4).

While the table is full, ``in_ready`` is low. A cut that finds the table full waits for an entry, and is
given up once its store request could no longer be taken by age 32 (31 with three pieces). The shot is passed on whole, the window keeps it whole, and it is reported as LATE
with neighbors 15 and dose 0. While the table is full, an entry leaves once 32 cycles have passed since it
was written, because every shot that could still need it was accepted before the cut's store request, more
than 30 cycles earlier, and has reached its correction deadline. The age is taken from the 6-bit cycle
counter, so an entry written more than 63 cycles ago may wait up to 32 cycles more. The table keeps the mark
of the entry that left, and every shot with a lower mark that reaches the dose checker afterwards is
reported as LATE, because it may lie inside the part cut away. So six cuts just before a pause in the input
hold ``in_ready`` low for about 32 cycles, and never for good. The six entries take 1,061 flops, where the
four entries that held their pieces took 1,289 (r05).

Re-fracture and output
----------------------

The re-fracture unit applies the rules of the interface specification: split, cut, or pass. It issues the
first record to the output buffer at once, the further pieces to the deferred path, and at most one violation
record. For a cut of a stored shot it also sends the store request to the window manager. The records of such
a cut leave at hand-over when at least eight slot groups of 16 have a free slot, the store and the cut table
are free, and a bank of deferred pieces is free or the cut leaves a single piece. Every piece then finds a
slot, because only an allocation takes a slot, one a cycle, and a store places its pieces within four
allocations. The store runs behind, and the answer writes the cut-table entry. Otherwise the records wait for
the answer, two cycles after the request or three with three pieces, so that the first record can show whether
a piece found no slot. The request is made only while a bank of deferred pieces is free, unless the cut leaves
a single piece, and no other shot is handed over before the answer, so the records load at the answer. A cut
that could not have its request taken by age 32 (31 with three pieces) is given up, passed on whole and
reported as LATE. A shot that may be cut waits at hand-over while a store runs behind only as long as its own
request could still be taken in time. After that it is taken with its cut given up.

The further pieces wait in two banks of three. The head bank hands one piece a cycle to the output buffer,
from the edge that takes its own first record on, and takes the next bank's pieces at the edge where its
last piece leaves. A shot with further pieces is taken while the next bank is free, so it waits only when
two earlier shots still hold pieces. A four-piece split keeps the head bank for three cycles, so a run of
them passes the unit at one shot every three cycles. Shots that follow each other closely were accepted at
least two cycles apart, so after a four-piece split handed over at age 34 the next two shots with pieces
are still handed over by age 34. With a single bank the first of them would wait until age 35. A longer
run of four-piece splits that all reach the unit at age 34 would fall behind by one cycle a shot, so the
input spaces split shots by a model of the head bank's backlog (see `Latency bound`_). A cut of a shot that
was not stored needs a bank but no store, and waits for one only until its hand-over at age 34. It is then
given up, and the shot leaves whole as LATE. A cut that leaves a single piece needs no bank and is kept.

The output buffer sends a first record at once when the link is free. Deferred pieces go out in cycles that
no first record needs, and only after every first record taken before them has left. The SRAM pair holds
two queues of 128 words each: the first records that could not leave while ``out_ready`` was low, and the
deferred pieces beyond the four held in flops. While the first-record queue is not empty, ``in_ready`` is
low, so that the queue drains. The queue's single port alternates a write and a read of a first record while
both are needed. Reads of deferred pieces take only the cycles that no write needs, so that the buffer
takes a piece every cycle during a run of splits and sends the pieces later. The buffer's data registers
(the two held records, the prefetch pair, the four deferred entries and the skid register) load in few
cycles, so each is clocked through a clock gate only when it loads.

A run of shots with further pieces can bring more than one record a cycle, and every shot behind the run
would leave a cycle later than the one before it. The output buffer therefore lowers ``in_ready`` once
deferred pieces have been offered to it in four cycles in a row, more than the three pieces of one shot can
fill, and keeps it low until a cycle without an offer. A run of splits stays within the east link's rate of
one record a cycle, because the input spaces them by the split backlog of `Latency bound`_. In the directed
run ``split_run`` (``make directed`` on commit 0bcba38), 30 four-piece splits offered back to back pass at
4.0 cycles a shot and 30 two-piece splits at 2.0, and every first record leaves within 22 cycles.

At most 20 shots are in flight, each with at most three deferred pieces and one violation record.
``in_ready`` is low while more than 64 deferred pieces are queued, which leaves room for the 60 that the
shots in flight can still produce. The violation queue has 24 entries in flops, and ``in_ready`` is low while
more than four of them are taken, so every shot in flight finds an entry for its record.

Latency bound
~~~~~~~~~~~~~

Eight steps take a varying number of cycles: the extra reads of the search, the window reads of cache
misses, the wait for the lanes, the wait of a shot for a store answer at the dose checker, the wait of a
first beat for the decision register, the corrections of the dose checker, the wait of a cut for its store
and the wait of a cut of a shot that was not stored for a bank. Each of them gives up on a shot whose age
has passed its own deadline, after which the rest of the pipeline takes a fixed number of cycles. The shot
is then passed on without a dose check and reported as LATE. A split cannot be given up, so the split
backlog below keeps its wait for a bank short.

Deadlines alone do not bound the wait ahead of the tree. At the full input rate, every stall of the tree
would leave the shots in front of it older, and the backlog would never drain. ``in_ready`` is therefore low
while ten shots are between acceptance and the end of their cache lookup, and while 20 shots are in flight.
A shot counts as gone from the lookup from the cycle before it leaves, which the cache knows a cycle ahead,
so the next shot is taken as soon as the count allows. While the last shot handed to the lanes takes three
beats, the lookup limit is nine, because the lanes then pass one shot every three cycles and with ten shots
ahead a shot would reach the lanes at age 29, past the 28 that its three beats allow. One flop in the cache
(``lanes_three_beats``) tells the input side.
With the limit of ten, the reference model's workload run keeps every first record within 36 cycles (r03).

The limit cannot hold the shots right behind a shot that its misses delay. A shot with eight uncached
neighbors reads them at ages 16 to 23 at the earliest and reaches the lanes at 26, and each three-beat shot
behind it, accepted two cycles after the one before, reaches them a cycle older. The third of them would reach
the lanes at 29, so it goes on as LATE, and so do some of the later ones until the limit of nine takes over.
The input lets the third one in as the first one enters the tree, before the search has found any candidate of
the first one, so only an input slowed to one shot every three cycles for all traffic would hold it. In the
directed run ``dense_cached_eight`` (``make directed`` on commit fc2d422, r44), 5 of 300 shots leave LATE in
this way, all at the start of the run.

The head bank of the re-fracture unit hands one piece a cycle to the output buffer, so split pieces can
arrive faster than they leave. The input therefore keeps a 3-bit model of the head bank's backlog
(``split_backlog``), as if every shot reached the re-fracture unit at age 34. Each shot adds its share as it
leaves the input register, and the backlog falls by one a cycle. A rectangle wider than MAX_WIDTH and taller
than MAX_HEIGHT adds four, and any other shot two. The share is judged by size alone, so a malformed
rectangle over both limits adds four too. ``in_ready`` is low while the backlog after the next edge, together
with the share of the shot in the input register, is more than two (``SPLIT_BACKLOG_LIMIT``). The next shot
is therefore accepted at a backlog of one or none, and the backlog never passes four.

A share is at least the number of cycles for which the shot holds the head bank: three for a split into four,
two for a cut into three and one for a split into two. A split into four counts one more than that, so that a
run of them keeps to the east link's rate of one record a cycle. Cuts are not known at the input, so every
other shot counts two, which is the input's own spacing and holds nothing else back. A shot is accepted only
once the backlog has drained to one or none, so it is accepted at least as many cycles after the shot ahead as
that shot's share, and reaches age 34 that much later. If the shot ahead reached the head bank by its own age
34, it has therefore handed on its last piece by the later shot's age 34. The next bank is then free, the
later shot is handed over, and it reaches the head bank by age 34 in turn. Every shot with further pieces is
thus handed over by age 34, and its first record leaves by 36.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Last age at which it may start a cycle of work for a shot
   * - Extra cycle of a search at an SRAM level, for a read or for a third compare from the copies
     - 19, 21 and 23 at levels 5 to 7 and 24 at level 8 for the shot's own search, and only while every other
       shot in the tree is within the last age of its stage (17 at the entry, and 19, 21, 23 and 25 at levels 5
       to 8). A shot at level L reaches the cache 2 x (8 - L) + 2 cycles after its beat ends, so a held shot
       is looked up by age 28. A read in level 8's
       write slot has no deadline and adds one cycle before the lookup, so a held shot whose search makes
       one is looked up by age 29, and the deadline of its hand-over to the lanes keeps its first record
       within 36. Level 8 ends a shot's own reads a cycle before its last held age, because the output stage
       waits for the compare of the last read, so such a shot is looked up by age 28 as a held one is. At
       levels 5 to 7 a parent that a read at the last age finds comes to the level below past that level's
       own limit, so the shot goes on as LATE there. A shot whose search ends late can reach the cache past
       its last age for a window read, and then leaves LATE there if it misses a neighbor.
   * - Window read of a cache miss
     - 28 less the most lane beats that the shot's candidates can fill, because a read started at age r
       lets the first record leave at r + 8 plus one cycle a beat. With three lanes that is 27 for up to
       three candidates, 26 for up to six and 25 for more. With four lanes it is 27 for up to four
       candidates and 26 for more. The limits above 25 (26 with four lanes) apply from the shot's second
       cycle in the lookup, so that the candidate count stays off the first read request.
   * - Hand-over of a shot with two or three beats to the lanes
     - 31 less its beats, because a shot handed over at age m with b beats leaves at m + b + 5. A later
       shot goes on as LATE with one empty beat if it is handed over by 30.
   * - Wait of a shot for a store answer at the dose checker
     - 28. A shot still waiting at 29 goes on as LATE, because from there it could no longer start a
       correction.
   * - Merge of the last beat of a shot with two or three beats in the decision register
     - 33, so that the shot is handed over at 34. A shot whose first beat is taken too late for that, after
       a wait for the shot ahead, is taken as LATE at its first beat, and its further beats are not checked.
   * - Correction of a pair
     - 29, so that the pair enters its lane at 30, merges at 32 and the shot leaves at 36
   * - Store request of a cut that waits for its answer
     - 32, or 31 with three pieces, so that the answer and the first record follow by 36, and only while a
       bank is free for its further pieces
   * - Hand-over of a cut of a shot that was not stored, waiting for a bank
     - 34. A cut that would wait longer is given up, and the shot leaves whole as LATE.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 16 32

   * - Clock
     - Functional
     - After the ECO
     - Scan shift
     - Domain
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 8.000 ns (125 MHz)
     - 40 ns
     - Everything but the APB slave
   * - ``pclk``
     - 20 ns (50 MHz)
     - 20 ns
     - 40 ns
     - APB slave and its half of the crossing

Both resets are asserted asynchronously and released through ``reset_sync``. In the ``shift`` mode
``scan_en`` and ``test_mode`` are 1, both clocks run at 25 MHz, the clock gates are open and the reset
synchronizers are bypassed. In ``func`` both are 0.

Limits and status cross between the domains by four-phase request and acknowledge handshakes, each signal
through ``sync_bit``. A four-phase handshake leaves both sides in a known state after a reset of either side,
which the toggle handshake of the first plan does not. The received limits are committed only when the
synchronized ``presetn`` and the request have stayed high for four ``clk`` cycles after they arrived, so that
an APB reset during a transfer never loads cleared limits. Four cycles cover two synchronizer stages and one
cycle of path delay under the 8.0 ns bound. The APB side sends all limits whenever the core reports that it
holds none and no transfer is in flight. It sends no set while it sees the core in reset, and drops a request
that is still up then. A core reset can be too short for ``pclk`` to see, so after each reset the core takes a
set only from a request that it has seen low since the reset. It starts to watch the request once the
synchronized ``presetn`` is high, because the request's synchronizer is reset with the core and reads 0 for
two edges after the release. While it finds the request high before it has seen it low, the core reports this
through ``sync_bit`` (``reset_news``). The APB side then drops the request and sends no set, and once the
report has cleared it sends the current limits afresh. So the core's first set after its release carries every
write made meanwhile. A release with the request low, as at start-up, takes no extra cycle. The core then
drains its pipeline and commits, as the interface specification describes.

STATUS.READY is formed on the APB side, and is also held low while the flag of a limit write
(``limits_written``) is up. The flag is high in the cycle after the write and clears ``core_current`` at the
edge that ends it. A read that follows the write at once registers its data at that same edge, so without the
flag it would read READY as 1.

Timing constraints
~~~~~~~~~~~~~~~~~~

Setup uncertainty is 3% of each period (0.25 ns on ``clk``, 0.24 ns after the ECO, 0.6 ns on ``pclk`` and
1.2 ns in shift) and hold uncertainty is 50 ps. Timing is signed off at slow_1p08V_125C with 5% OCV, and hold
at fast_1p32V_m40C as well. Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Interface
     - Edge
     - Budget in ``func``
   * - Shot input
     - west
     - input 40%, output 45% of the ``clk`` period
   * - Shot output
     - east
     - input 40%, output 45%
   * - Violations
     - north
     - input and output 55%
   * - APB
     - north
     - 9 ns each way
   * - ``pclk``, ``presetn``
     - north
     - clock, and asynchronous reset
   * - ``clk``, ``rst_n``, scan
     - south
     - in ``shift`` 40% of 40 ns each way on every port

In ``func`` every crossing and both reset inputs have ``set_max_delay 8.0`` with ``set_false_path -hold``,
and the reset inputs have no input delay. In ``shift`` the reset inputs are timed like other ports, with
recovery and removal at 40 ns. Every input is driven by sg13g2_buf_2 and every output drives 15 fF.

Scan
~~~~

Every functional flip-flop is a scan flop (sg13g2_sdfrbpq_1) in one of eight chains: chains 0 to 6 on ``clk``
and chain 7 on ``pclk``, so no chain crosses a clock domain. The derivative's spare flops are on no chain (see
`Spare cells`_). The scan ports are in the RTL, with ``scan_out`` tied low
until the flow stitches the chains by location after the first global placement. No chain ends on the first
stage of a synchronizer. Memory enables are held off while ``scan_en`` is high.

Floorplan
---------

The block is flat, so there is one sign-off level. Every macro sits in a corner of the core, unrotated (R0 or
MX), with its pin edge toward its logic.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Place
     - Macros
     - Pins face
   * - North-west corner
     - Tree level 8 on the edge, level 7 one channel below it
     - The west tree channel between them
   * - North-east corner
     - Tree level 6 on the edge, level 5 one channel below it
     - The east tree channel between them
   * - North edge, middle
     - Gap
     - APB and violation pins
   * - South-west corner
     - Window main on the edge, window side one channel above its west end
     - The pocket between them, and the core
   * - South-east corner
     - Output main on the edge, output side one channel above its east end
     - The pocket between them, and the core
   * - South edge, middle
     - Gap
     - Clock, reset and scan pins

The tree's path runs from the flop levels in the upper middle of the core into the east channel (levels 5 and
6), across to the west channel (levels 7 and 8), and down the west side to the window. Shots enter on the
west edge above the window side. The cache, lanes, dose checker and re-fracture follow eastward through the
middle of the core to the output corner, and the output pins sit on the east edge above the output side.

Sizes and margins
~~~~~~~~~~~~~~~~~

The eight macros cover 604,059 um\ :sup:`2`. Two 784.48 um macros side by side with a 130 um gap need
1,699 um of width. The core is sized so that the standard cells of the scan netlist fill 52% of the core area
outside the macros, with the width held at least at 1,700 um and the aspect ratio between 1.55 and 1.65. In
run r50 the scan netlist's 2,087,605 um\ :sup:`2` of cells give a core of 2,718.72 x 1,701.00 um (aspect
1.598) inside a die of 2,738.88 x 1,723.68 um, that is 4,720,953 um\ :sup:`2`, under the specification's die
limit of 4,725,090 um\ :sup:`2`, the outline at 52% of the RTL of commit ac71a3c in run r49. The figures of
the first synthesis are in the run records.

A channel that two pin edges face is at least 80 um high. The SRAM data pins need hold repair of about
1.05 ns on A_DIN and 0.85 ns on A_ADDR at the slow corner, so about 420 delay cells are reserved in the
channels beside the macros.

Power
~~~~~

VDD and VSS run as Metal1 rails along the rows, horizontal Metal5 straps and vertical TopMetal1 straps. The
TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip, which drops its straps onto
them. Metal5 straps cross each SRAM's Metal4 supply pins (VDD!, VDDARRAY!, VSS!). Signals use Metal1 to
Metal5. The static drop may reach 3% of the supply on each rail (36 mV at 1.2 V) at the power of the
sustained workload, for the block and the chip together. The block is judged fed only where the chip's
TopMetal2 straps cross its TopMetal1 straps: 10 um straps every 200 um for each net, across the whole
block, as the integration notes derive from the kit's TopMetal2 resistance and the block's current.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the south edge. The tree reaches every sink, the SRAM clock pins included,
within 2.7 ns of insertion delay at the slow corner, and all sinks of ``clk`` lie within 0.6 ns of each other
at every corner. The SRAMs hang on the register tree and may be clocked up to 0.3 ns early inside that skew,
which shortens their read paths and eases their input hold.

Clock raise to 125 MHz
----------------------

The 125 MHz revision, aquifer_dcf_eco125, is the routed 120 MHz layout after timing ECO rounds. A round may
only resize standard cells and add or remove buffers, hold delay cells included. The RTL, the macros, the
flip-flops, the clock tree and the pins stay as they are, and all rounds together may add, remove, resize or
move at most 4% of the base layout's standard cells (121,797 of them in run r47, fill and antenna diodes
aside). Every
round is proved equal to the RTL and signed off on its own limits, which are the base limits with ``clk`` at
8.0 ns and a setup uncertainty of 0.24 ns. The port budgets scale with the period, to 3.2 ns on shot inputs,
3.6 ns on shot outputs and 4.4 ns on the violation stream.

Floors at 8.0 ns
~~~~~~~~~~~~~~~~

Before the first round, the worst path of each class was split into what sizing and buffering can change,
the logic and wire between the launch output and the capture pin, and what they can't. The fixed part is the
launch clock arrival from the frozen tree, the clock-to-output of the frozen flop or macro with the 5% derate,
the capture register's setup, the 0.24 ns uncertainty and the capture clock arrival. Its sum is the floor,
the period that the path would need with no logic and no wire. The table lists the SRAM reads and the
classes that miss at 8.0 ns, at the slow corner on the base layout of run r41 (``make eco-floors``).

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 10 11 10 11 12

   * - Class
     - Launch clock (ns)
     - Clock to output (ns)
     - Setup (ns)
     - Capture clock (ns)
     - Floor (ns)
     - Logic and wire (ns)
     - Slack at 8.0 ns
     - Worst endpoint
   * - Window main SRAM read
     - 2.066
     - 6.797
     - 0.417
     - 2.012
     - 7.509
     - 0.560
     - -0.069
     - read_main[11]
   * - Window side SRAM read
     - 2.088
     - 6.625
     - 0.445
     - 1.971
     - 7.427
     - 0.432
     - +0.141
     - read_side[6]
   * - Output main SRAM read
     - 1.821
     - 5.524
     - 0.533
     - 2.091
     - 6.027
     - 0.749
     - +1.223
     - capture_data[31]
   * - Tree level 5 to 8 SRAM reads
     - 1.782 to 1.917
     - 5.466 to 5.525
     - 0.316 to 0.577
     - 1.945 to 2.069
     - 5.821 to 6.055
     - 0.000 to 0.965
     - +0.980 or more
     - captured
   * - Dose checker registers
     - 2.181
     - 0.394
     - 0.355
     - 2.068
     - 1.101
     - 7.105
     - -0.207
     - c0_record[69]
   * - Re-fracture registers
     - 2.116
     - 0.336
     - 0.368
     - 2.051
     - 1.009
     - 7.065
     - -0.073
     - first_data[77]
   * - Cache registers
     - 2.181
     - 0.399
     - 0.332
     - 2.034
     - 1.118
     - 6.885
     - -0.003
     - reserved[5]
   * - Shot input ports
     - 0.000
     - 5.321
     - 0.322
     - 1.874
     - 4.009
     - 3.872
     - +0.119
     - in_ready

The window's main SRAM is the tightest read, and its path is also the window registers' worst. Its slow
clock-to-output of 6.797 ns, launched at 2.066 ns and captured at 2.012 ns with 0.417 ns of setup and
0.240 ns of uncertainty, needs 7.509 ns, which leaves 0.491 ns for the wire and buffers to the capture flops,
where the base layout uses 0.560 ns. For the shot inputs the launch is the 3.2 ns budget counted from the mean
clock arrival. No class has a floor above 8.0 ns. The register classes that miss do so by 0.207 ns at most
with over 6.8 ns of logic and wire, and the main read by 0.069 ns on its wire, so sizing and buffering can
close every one of them. At the start of round 1 in run r47, the flow's own timing of that run's base layout
at 8.0 ns gives a worst slack of -0.214 ns and a total of -18.503 ns.

Margin of the base layout
~~~~~~~~~~~~~~~~~~~~~~~~~

Sizing and buffering alone reach only so far on a path of some 60 cells, so the base layout is made with the
raise in view. Its clock-tree and route stages repair setup 0.3 ns past the 120 MHz period, nearly the 0.333
ns that the raise takes, while the finish stage keeps its margin of 0.05 ns at 120 MHz. In run r49, without
that margin, the round started at -0.186 ns and ended at -0.099 ns on the flow's extraction. Its worst path
ran from the re-fracture unit's ``next_count`` register through 60 cells to the allocator's slot marks,
captured 0.149 ns earlier than launched, and the repair found no step that gained more than it cost. Allowed
more area for each step of slack, it ended at -0.085 and -0.075 ns. With the margin the base layout of r49
finished at +0.124 ns at 120 MHz, and the round started at 8.0 ns from -0.199 ns with a total of -10.4 ns,
against -22.0 ns without it. The base layout of r50 finishes at +0.094 ns, and round 1 starts from -0.229 ns
with a total of -25.2 ns.

Rounds
~~~~~~

Each round runs on the previous round's database with the flow's own extraction at each corner. It takes the
fill out, repairs setup on the slow corner's wires and then hold on the fast corner's, routes the changed nets
again, fills the rows, and writes its database, DEF, netlist and SPEF. Registers, clock gates, macros and
every clock net with its drivers are held untouched. The repair only sizes up and buffers a few cells at a
time, and in round 2 it may also swap the inputs of a gate that are logically alike. A first trial that let it
rebuffer in bulk added 684 buffers and resized 1,995 cells, 988 of them downwards, for 0.007 ns, and touched
4.21% of the base, over the limit. Each round's netlist is proved equal to the RTL.

Round 1 aims at 0.05 ns of setup slack. Round 2 starts from round 1's layout and extraction, aims at 0.10 ns,
and may swap pins. On the layout of the RTL of commit ac71a3c, round 1 stopped at -0.004 ns on the path class
from the re-fracture unit's state register through some 60 cells to the allocator's slot marks, where no
further step of sizing or buffering gained more than it cost, and sign-off read -0.008 ns there. A second
round of sizing and buffering alone stopped at -0.001 ns with an aim of 0.05 ns and at -0.004 ns with 0.10 ns;
with pin swaps it reached +0.088 ns, and sign-off +0.063 ns (trials of r50). On the layout of run r50 the
rounds give:

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 14 16 16

   * - After round
     - Added
     - Resized
     - Moved
     - Touched
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - 1
     - 25
     - 455
     - 490
     - 844 (0.68%)
     - +0.058
     - +0.102
   * - 2
     - 25
     - 508
     - 558
     - 947 (0.77%)
     - +0.103
     - +0.102

Round 1 starts from -0.229 ns. The figures are the counts of ``eco/touched.py`` since the base layout, which
count a cell that was resized and moved once, and the slacks of each round's own timing on the flow's
extraction. Sign-off's figures of the revision are in the integration notes, section The 125 MHz revision.

The rounds hold the registers, clock gates, macros and every driver of a clock net with ``set_dont_touch``,
which stops sizing but not legalization, so they also give every clock-net driver the placement status FIRM
for the round and its old status back before the layout is written (6,247 cells in r50). In r47, without that,
the legalization of new and resized cells moved three buffers of gated clocks, which the frozen clock tree
forbids. Registers are not held in place: the frozen check allows a register to slide along its row, and a
trial that held them too lost 0.065 ns of setup at sign-off in the crowded allocator, where the repair then
found no room.

Derivative in a smaller outline
-------------------------------

A cost-reduced chip takes the block into a slot of at most 4,000,000 um\ :sup:`2`, 15.3% below the
4,720,953 um\ :sup:`2` of the released layouts (r50). The derivative aquifer_dcf_compact125 is laid out from the
copy of the RTL with the REVISION register, which reads 1 (see `REVISION tie cells`_).
It has the same eight macros, ports, pin edges and pin order, clocks and modes as the released layouts, and
every limit of aquifer_dcf_eco125 but two. It has no touched-cell
goal, since every layer is new, and its die holds at most 4,000,000 um\ :sup:`2`. ``make compact125`` builds
it from synthesis at 8.0 ns with the released flow and settings of its own, ``flow/compact125_settings.tcl``,
which read ``flow/settings.tcl`` and change the values below. Each figure in this section names its run.

Outline
~~~~~~~

The slot fixes the outline, so the utilization follows from it, the reverse of the released floorplan. The
settings give a core of 5,210 sites by 413 rows, 2,500.80 x 1,561.14 um (aspect 1.602), placed 10.08 um and
11.34 um inside a die of 2,520.96 x 1,583.82 um, that is 3,992,747 um\ :sup:`2`. The floorplan script takes
this size only where a settings file sets ``core_size``, so the released floorplans do not change.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Released layouts
     - Derivative
     - Change
   * - Core, um
     - 2,718.72 x 1,701.00
     - 2,500.80 x 1,561.14
     - -217.92 x -139.86
   * - Core area, um\ :sup:`2`
     - 4,624,543
     - 3,904,099
     - -720,444
   * - Die area, um\ :sup:`2`
     - 4,720,953
     - 3,992,747
     - -15.4%
   * - Middle gap between the macro columns, um
     - 1,149.76
     - 931.84
     - -217.92
   * - Cells of the scan netlist, share of the core outside the macros
     - 52.0%
     - 63.2%
     - +11.2 points

The macros cover 604,059 um\ :sup:`2` in both, so all of the area comes out of the open core between the
corners, where the cache, lanes, dose checker and re-fracture sit. The width comes out of the middle gap, and
the height out of the space between the north and south macro stacks. The derivative's starting utilization,
63.2% with 2,086,988 um\ :sup:`2` of scan-netlist cells in r50, replaces the 52% of the released revisions, and the
floorplan stops with a message if the cells would fill more than 64% of the core outside the macros, since
synthesis at 8.0 ns can add cells. The project's floorplan check holds the derivative to its fixed core, a die
of at most 4,000,000 um\ :sup:`2`, a utilization of at least 58.7% at placement and the aspect ratio between
1.55 and 1.65. Global placement runs at a target density of 0.67, a few points above the utilization once the
macro halos are counted.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

Every macro keeps its corner and orientation. The channels where two pin edges face keep their 80 um at least
(83.74 um in the north-west, 82.96 um in the north-east, 80.82 um and 81.56 um in the south). The pins keep
their edges and, on each edge, the order that they have in the released layout: the floorplan reads each
pin's place from the released placed DEF and places it along the new edge between the same macros, at its
old place where the edge leaves room, else from the low end with the spacing scaled down.

.. list-table::
   :header-rows: 1
   :widths: 16 16 36 32

   * - Edge
     - Pins
     - Span in the derivative, um
     - Spacing against the released layout
   * - West
     - 82
     - 479.6 to 1,246.1
     - 0.846
   * - East
     - 82
     - 342.3 to 544.7
     - unchanged
   * - North
     - 117
     - 799.7 to 1,721.3
     - 0.808
   * - South
     - 20
     - 799.7 to 1,721.3
     - 0.808

Sign-off compares the ports and the pin order on each edge with the released placed layout (its
``[frozen]`` table keeps ``ports`` and ``pin_order``).

REVISION tie cells
~~~~~~~~~~~~~~~~~~

The patch ``eco/metal125_rtl.patch`` adds the read-only REVISION register at word 9 (0x024), whose STEPPING
field in bits 3 to 0 reads 1 (the interface specification, section Registers). ``make metal125-copy`` applies
it, with the bench patches ``eco/fix125_tests.patch`` and ``eco/metal125_tests.patch``, to a copy of the RTL,
the bench and the design description under ``build/metal125/``, which is the RTL of aquifer_dcf_compact125.
Synthesis folds the constant
value: bits 1 to 3 leave no gate and bit 0 becomes a term of the address decode. A netlist step after
synthesis (``scripts/revision_ties.tcl``) therefore decodes a read of word 9 in a capture cycle once, with 13
gates, and gives each bit its own
tie cell (``revision_bitN_tie``, a tie-high for bit 0 and tie-lows for bits 1 to 3) and its own multiplexer
(``revision_bitN_mux``) in front of ``u_registers.read_data[N]``. The multiplexer passes the old data input
except in that read, where it passes the tie cell. A later metal-only change sets any bit by moving one wire
to a spare tie cell of the other kind. The floorplan holds the 21 cells named ``revision_*`` from every repair,
and the step's netlist and the routed one are proved equal to the patched RTL. In run r50 the netlist has
93,689 logic cells, buffers and ties aside (97,344 in all), and 21,542 flip-flops, over the ceiling of 93,000.
In a trial of r50 the same patched RTL synthesized at 8.333 ns gave 92,013 logic cells, but its layout ended
0.044 ns worse in setup on the flow's extraction (see `Margins and the last ECO stage`_).

Spare cells
~~~~~~~~~~~

The derivative carries idle spare cells, so that a fix found after its base layers are released can be made
in the metal layers alone. The spare stage of the flow (``flow/spares.tcl``, with ``eco/spare_groups.tcl`` and
the settings ``eco/spare125_settings.tcl``) adds them after the scan chains are stitched and before detailed
placement, so that no chain and no clock tree takes them. It legalizes them into free sites with every other
cell locked and fixes them in place. They add no function.

A late fix should find a group of spares within about 150 um of any logic cell, so that its new wires stay
short. The stage divides the core into equal columns and rows no wider than a target pitch of 200 um and puts
a group at the middle of each grid cell. In the derivative's core that gives 13 columns of 192.4 um by 8 rows
of 195.1 um. A logic cell then lies at most half a grid cell's diagonal, 137 um, from its group. A square
pitch of 212 um would give exactly 150 um, and the target of 200 um leaves room for points that must move off
a keep-out area and for the legalization of the spares. A point inside a macro or a channel gets no group, and
82 of the 104 points get one.

Seven more groups stand beside the registers of the units where a late fix is likeliest, 40 um apart around
the mean place of each unit's registers: three beside the APB registers (``u_registers``), two beside the slot
allocator (``u_window.u_allocator``) and two beside the window manager as a whole (``u_window``). The stage
then finds the logic cell farthest from any group and adds a group beside it while that cell is more than
145 um away, 5 um inside the reach (``spare_reach_margin``). The margin is needed because legalization among
the dense cells moves a spare up to 145.2 um from its point, which can take a logic cell that was within
150 um of the point out of its group's reach. Eleven groups were added so, which makes 100 groups and 1,500
spares. Measured in a straight line from each logic cell's center to the center of its nearest group, the
farthest logic cell outside the channels is 140.4 um from a group.

The channels between facing SRAMs are the exception. The tree paths and the SRAM pins' wires squeeze through
them, so no spare may stand there, and a logic cell in a channel can be 235.5 um from a group. A fix in a
channel therefore needs a longer wire, or a spare buffer to drive it, than a fix elsewhere.

Each group holds 15 cells. The mix follows what a late fix needs: a few gates that together make any small
function, a cell that selects, one that drives, a flop, and the means to hold all of them idle and to mend
an antenna without a new cell.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Cell
     - Count
     - Use in a late fix
   * - sg13g2_nand2_1
     - 2
     - Any small function together with the NOR gates and inverters
   * - sg13g2_nor2_1
     - 2
     - As the NAND gates
   * - sg13g2_inv_1
     - 2
     - A polarity fix, or the inversion that a gate lacks
   * - sg13g2_a21oi_1
     - 1
     - Forcing or gating a signal: the AND of a select and a constant, ORed with the old value, inverted
   * - sg13g2_o21ai_1
     - 1
     - The dual of the a21oi, the OR of two inputs ANDed with a third and inverted
   * - sg13g2_mux2_1
     - 1
     - A choice between an old and a new value
   * - sg13g2_buf_2
     - 1
     - A long new wire, a net that a new load would take past the fanout limit of 8, or a timing miss, which
       a metal-only change can mend only with a spare buffer or wiring
   * - sg13g2_sdfrbpq_1
     - 1
     - A fix that needs state, such as a cycle of delay or a sticky bit. It is the design's own scan flop,
       the one flop of the design.
   * - sg13g2_antennanp
     - 2
     - An antenna on a new wire, since a metal-only change can add no diode
   * - sg13g2_tielo
     - 1
     - Holds the group idle, and gives a constant 0 to a change
   * - sg13g2_tiehi
     - 1
     - A constant 1 for a change. Its output drives a net of its own with no load until a change uses it, so
       that the spare cell is in the layout already and the change adds none.

The group's tie-low cell drives one tie net with 27 loads: the 25 inputs of the group's spares, the flop's
clock and reset among them, and both diodes. Every spare output stays open. An idle gate thus has a fixed
output and draws leakage alone. The spare flop sits in reset with its clock low, so it never toggles and loads
no clock tree. Because every group has a tie-low and a tie-high of its own, each bit of a constant that a
metal change builds can come from a tie cell of its own, and a later change can set one bit by moving one
wire.

Every instance name of a spare starts with ``spare_``, then the group (``spare_g000`` to ``spare_g096``) and
the cell's place in it (``nand2_0``, ``flop``, ``tiehi``). The stage writes each group's kind and center to
``spare_groups.txt`` in the layout's reports folder.

In r50 the 1,500 spares are 1.54% of the 97,328 standard cells of the stitched netlist, and the stage stops if the
spares would fall outside 1% to 2% of them. The reach is 150 um, because a reach of 100 um needed about 4% of
the base's cells (the design review, row 59). Spares are not counted as logic cells.

Every functional flop stays on a scan chain, as `Scan`_ says. The project's scan and floorplan check exempts
a flop named ``spare_*`` whose clock pin is tied, counts the idle spares out of the utilization, and states
both counts. A spare flop with its clock pin on a clock net fails it (``make check-floorplan-compact125-faults``,
with the planted fault ``tests/cases/floorplan_spare_flop_clocked.awk``). The flow's constraint check, which
stops a stage on an untimed register, leaves out a ``spare_*`` flop whose clock pin a tie cell holds and states
the count (``check: 100 spare flops left untimed``). A spare flop on a clock net still stops it.

Margins and the last ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released design never met 8.0 ns from the flow alone, and sign-off extracted the allocator's paths about
0.055 ns worse than the flow. The derivative's repair therefore keeps 0.05 ns of setup margin at placement,
at the clock tree and on the global routes, and 0.10 ns on the extracted wires. A last ECO stage on the routed
database (``eco/compact125_round.tcl``) sizes and buffers the paths left below 0.10 ns on each corner's
extracted wires, as the 125 MHz revision's round does. In run r48 the flow ended at +0.120 ns of setup slack
at the slow corner, above the stage's margin, so the stage added the port buffers below alone. Sign-off read
+0.070 ns. Global placement leaves the ports out, and in run r49 it left the input unit's compare of a new
field 2.3 mm from the shot input pins: the flow ended at -0.325 ns, the last stage at -0.264 ns, and sign-off
read -0.401 ns, from ``in_data[60]`` to ``u_input.in_ready``. Placing with the ports, and a placement region
that held the input unit's registers beside its pins, each stopped the spare stage, whose hole filling then
found no room for its last groups, and neither is in the flow. In run r50, from a new synthesis of the RTL of
commit 577048d, the flow ends at +0.050 ns, the last stage at +0.071 ns, and sign-off reads +0.036 ns. The
placement is not held to its pins, so another synthesis can bring the far compare back. A trial synthesis at
8.333 ns, for fewer cells, ended at +0.027 ns after the last stage.

Clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level-7 SRAM starts at the core's west edge, and the channel above it, towards the level-8 SRAM, is open
only at its east end. The SRAMs block Metal2 to Metal4, so a clock net from that channel to sinks south of the
SRAM is routed round the SRAM's east end. The clock tree is built on estimates across the SRAMs and does not
see that. In r47 such nets ran 1.4 to 2.3 mm, and twelve capture flops of tree level 8 came 0.13 ns after every
other sink, 0.733 ns of skew at the slow corner. The derivative's finish stage therefore evens out the routed
clock tree on the slow corner's extracted wires to a skew of 0.3 ns (``routed_clock_max_skew``) before its
setup and hold repair. The rounds of that repair move sinks off the long nets and size the clock buffers, and
take down the two buffers from the clock port to the first branch, which every sink shares, so these get their
built sizes back, which keeps the insertion delay under its cap. In r48 the own clock check read 0.415 ns of
skew and 2.577 ns of insertion delay at slow. In r50 the routed tree measured 0.412 ns, the first round of
evening brought it to 0.349 ns and was kept, and the next two were undone, so the own check reads 0.350 ns of
skew and 2.277 ns of insertion delay at slow, and 0.236 ns and 0.168 ns of skew at typical and fast.

Input port buffers
~~~~~~~~~~~~~~~~~~

In the smaller outline the placer puts many input registers far from their pins, and the flow's repair, which
holds each input port on one buffer, places that buffer along the wire. In run r47, 103 of the 144 input ports
had a load more than 400 um, the flow's longest wire, from the pin, the farthest 1,270 um away. A timing model
can only give such a pin the wire's whole capacitance, so its input arcs drift from the routed netlist as the
wire grows, toward the hand-off views' tolerance of 0.05 ns, and in the direction that shows a top hold margin
that the block does not have. Before its repair, the last ECO stage (``eco/compact125_ports.tcl``) therefore puts an
``sg13g2_buf_4`` just inside the core beside each input port whose farthest load lies beyond 400 um, holds the
short port wire from repair as the flow does, legalizes the new buffers with every other cell held, and routes
the changed nets again. The repair then times them on extracted wires. In run r47 it added 103 buffers, each
legalized within 31.5 um of its place, and the models' largest gap is 0.041 ns. In run r50 it added 99, the
farthest 50.9 um from its place, and the models' largest gap is 0.038 ns. The released layouts keep
their port wires, whose models lie within 0.041 ns (r50).

Congestion
~~~~~~~~~~

The routed utilization is higher than in the released layouts, so routing congestion in the tree channels
decides whether the outline holds. It is judged at global routing, from the congestion report of the route
stage, by region.

.. figure:: images/compact125_congestion.png
   :width: 560

   Global routing congestion of run r47, north up: SRAMs in red, and the gcell edges over the router's
   adjusted capacity in yellow (one track), orange (two or three) and magenta (four or more). Drawn by
   ``flow/congestion_picture.py`` (``make compact125-pictures``).

The global route ends with 1,435 tracks over the adjusted capacity on 882 gcell edges, every one of them with
free tracks left, and 0.7% of the die is above what detailed routing can fill. More than half of the overflow,
763 tracks, lies in the north-west tree channel between the level 7 and level 8 SRAMs. Another 197 tracks lie
along the west core edge beside the level 7 SRAM and 141 along the east core edge beside the level 5 SRAM,
where the SRAMs sit flush with the core and only the 10 um margin to the die edge is left. The rest is spread
over the open core, the north-east tree channel and the core beside the north macro stacks. The released
layout has 1,476 such tracks. Detailed routing ends with no violations. The channels keep their minimum
height, because a wider channel takes its height from the open core that the outline is short of.

Supply
~~~~~~

The chip's TopMetal2 straps keep their 200 um pitch and 10 um width over the derivative, centered on its
height, so it has a chip feed file, feed points and feed faults of its own (``make supply-feed-compact125``).
The released revisions' feed step is unchanged.

Size
----

The first synthesis counted the cells, and LANES was set to 3, the value that comes nearest 31,000 cells
(r01). With three lanes the block had 107,416 cells and 21,699 flip-flops (r05). The sign-off ceiling is
93,000 logic cells, that is every cell of the synthesized netlist but buffers and ties. You count them with
``make BUILD=build synth`` and then::

   grep -oE "^\s*sg13g2_\w+" build/synth/aquifer_dcf.v | awk '{c++; if ($1 ~ /sg13g2_(buf_|tie)/) b++} END {print c-b}'

The window manager's units were measured by synthesizing each module alone, with the slow cell library and
the technology LEF (the window manager with its two SRAM views as well), and counting its netlist in the same
way. The figures below are logic cells, with all cells in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Module
     - Before
     - After
     - Change
   * - ``expiry_scanner``
     - 11,827 (12,882)
     - 11,969 (13,069)
     - +142
   * - ``slot_allocator``
     - 8,211 (9,067)
     - 8,651 (9,425)
     - +440
   * - ``window_manager``, units included
     - 24,486 (26,954)
     - 24,167 (26,606)
     - -319
   * - Block
     - 102,209
     - 101,890
     - -319

The change replaced the release of draining slots at the end of an epoch, which held a slot 16 to 60 cycles,
by a release two scan rounds after the expiry, and doubled the scan to 64 tags a cycle so that a slot is free
again within the interface specification's 32 cycles (see `Expiry`_). The 32 extra compares made the two
units larger, while the epoch counter went away and each entry of the flight queue is now clocked only when it
is written, so the block as a whole lost 319 cells. The slack estimate is +0.28 ns.

The window manager's own registers load through clock gates wherever a whole group loads at once: the shot
register, the store request's pieces, each insertion queue entry, the op register and the written record.
Synthesis builds the hold path of a register bit that keeps its value as a gate and an inverter, so these 678
bits cost about 1,350 cells. The block then has 100,539 logic cells, with a slack estimate of +0.20 ns. The
write slot stays on the free clock, because it starts the overtaking compare of the read path, and gating it
left +0.16 ns.

The other units followed the same rule: the cache entries and lookup registers, the tree's transfer queue and
stage registers, the dose checker's beat stages, lanes and cut table, the re-fracture unit's saved records and
deferred banks, the output buffer's record, the violation queue, the shot input, the rule stage and the limit
crossing. Bit 31 of the violation records, which is always 0, is kept out of the flops. On commit 5b8d582 the
block has 84,706 logic cells (89,044 in all) and 20,757 flip-flops, with a slack estimate of +0.20 ns, and
sign-off counts the same 84,706 against the ceiling of 93,000 (r16).

Smaller tags
~~~~~~~~~~~~

The tags are the main cost of the expiry scanner: 5,120 flops, 512 clock gates and a 3,500-cell multiplexer
that brings 64 of them to the compares. A tag of fewer bits alone would alias after a jump in x, because the
shots in flight may lie any distance apart. An exact scheme with three bits a slot rests on these facts:

- A stored piece's far column is its shot's column or at most four columns right of it, because its width
  is at least 1 and below 4,096.
- Within a field the sweep only moves forward, and it takes the column of every shot that becomes the oldest
  in flight, for at least one cycle.
- Once the sweep has reached a shot's column, each of that shot's pieces lies at most four columns right of
  the sweep, until it expires.

A slot then keeps its far column modulo 8, and every slot is compared in every cycle instead of once a round.
From the sweep's last and new value, one 8-bit vector for the whole window gives the residues that expire in
the cycle: those up to three columns behind the last sweep, those that the step passed, and all of them for a
step of five columns or more. A slot written while its far column lies more than four columns right of the
sweep is unarmed. It must be armed in the cycle in which the sweep register holds its shot's column. The
shot's own slot can wait in the shot's flight queue entry and be armed from there, one a cycle.

The pieces of a cut are the hard case. A store can come while its shot is in flight and far ahead of the
sweep, and the sweep register holds that shot's column for one cycle only when it and the shot before it
finish back to back. Its own slot and two pieces then need arming in the same cycle. That takes three arming
decoders, or the sweep must wait for up to two cycles while they are armed one at a time. The expiry no
longer falls on a visit, so the drain needs a class per slot: three 8-cycle epochs, a slot being released at
the start of the third epoch after the one in which it expired, give 17 to 24 cycles. With the waits, a slot
is free again at most 31 cycles after its shot leaves re-fracture by this count, against the interface specification's 32.

Free, unarmed, armed, three drain classes and the field clear fit in three state flops. A slot then costs
three residue flops and their clock gate, three state flops, the residue multiplexer, its share of the arming
decoder and the next-state logic, about 24 cells against about 38 now in the expiry scanner and the slot
allocator together. That is 6,000 to 7,000 cells fewer. The unit bench compares the valid bits cycle by cycle,
so its model would have to follow the arming and the waits. The block meets its ceiling without this change,
so it is not made.

Verification
------------

The reference model in ``model/`` implements the rules of the interface specification at transaction level,
and counts cycles with the nominal timeline above, so that throughput and latency are known before the RTL.
The self-checking testbench in ``tb/`` is written from the interface specification, separately from the
RTL, and keeps its own scoreboard. Its runs are listed with the design review, in the review table.

Sustained workload
~~~~~~~~~~~~~~~~~~

The sustained workload is one field of 4,000 shots drawn by a 32-bit xorshift generator (shift left 13,
right 17, left 5) from the seed 0x2545F491. Each shot takes four draws r1 to r4:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Value
   * - x
     - the previous shot's x plus bits 4:0 of r1; the first shot starts at x = 1000
   * - y
     - (bits 5:0 of r2) x 16384 + bits 15:6 of r2, so shots fall into 64 bands with 1,023 units of jitter
   * - width, height
     - 128 + bits 8:0 of r3, and 128 + bits 17:9 of r3
   * - dose
     - 80 + bits 5:0 of r4
   * - shape
     - when bits 9:6 of r4 are 0, a triangle with code 1 + bits 11:10 of r4 and height equal to width;
       otherwise a rectangle
   * - user flags
     - bits 13:12 of r4

The first shot is at x = 1000, and its r1 is drawn but not used. The shot is offered in every cycle that
``in_ready`` allows, both readies stay high, and the limits keep their reset values. The reference model
gives about 70 live shots on average and 120 at most, 0.23 neighbors a shot and about 2% of shots cut. The
figures are the cycles from the first acceptance to the last, times 1,000, divided by the number of shots
less one, and the largest latency of a first record. Some shots on this workload are LATE, because about
three quarters of the neighbors miss the cache and the lookup stage reads the misses of one shot at a time,
so the shots behind a shot with several misses reach it too late for their own reads. The reference model
gives 10.5 LATE shots in a thousand with three lanes and 6.0 with four (``make model`` on commit ff0e6b4).
The bench's figures are given once, in the interface specification, section Record order and timing.
