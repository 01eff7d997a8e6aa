Aquifer-DCF interface
=====================

Aquifer-DCF sits between the fracture-and-sort stage and the shot formatter of the mask writer. You feed it
shots sorted by x on the west link, and it returns checked and repaired shots on the east link. Shots that it
cannot fully repair are also reported on the violation stream to the north. You set the limits through the
APB slave, also on the north edge.

This page gives everything that can be seen at the ports and registers. The plan gives the inside.

Ports
-----

Every port is a plain digital input or output. Inputs are sampled on the rising edge of their clock.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 120 MHz (125 MHz after the clock raise)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously and released through a synchronizer
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously and released through a synchronizer
   * - ``in_valid``
     - in
     - 1
     - clk
     - A shot is offered on ``in_data``
   * - ``in_ready``
     - out
     - 1
     - clk
     - The block takes the offered shot at this edge
   * - ``in_data``
     - in
     - 80
     - clk
     - Shot record
   * - ``out_valid``
     - out
     - 1
     - clk
     - A shot record is offered on ``out_data``
   * - ``out_ready``
     - in
     - 1
     - clk
     - The formatter takes the offered record at this edge
   * - ``out_data``
     - out
     - 80
     - clk
     - Shot record
   * - ``viol_valid``
     - out
     - 1
     - clk
     - A violation record is offered on ``viol_data``
   * - ``viol_ready``
     - in
     - 1
     - clk
     - The violation buffer takes the record at this edge
   * - ``viol_data``
     - out
     - 32
     - clk
     - Violation record
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address; bits 1 to 0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid in the access phase
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Low while ``presetn`` is asserted and for about two ``pclk`` cycles after its release, so that an
       access that starts meanwhile waits; high otherwise, so that every access takes two ``pclk`` cycles.
       With ``test_mode`` high it is high from the first rising ``pclk`` edge after the release
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Error response, valid in the access phase
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable. While it is high every flop shifts, and the clock gates outside the interval tree
       are open. 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - Test mode. It bypasses the reset synchronizers, so that ``rst_n`` and ``presetn`` act on the flops
       at once, and opens the interval tree's clock gates (see `Test mode`_). It is high through scan test
       and 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - Scan chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``pclk``
   * - ``scan_out``
     - out
     - 8
     - 
     - Scan chain outputs

All three links use the same valid/ready rule. A transfer happens on a rising edge where valid and ready are
both high. Once the sender raises valid, it must hold valid and the data unchanged until the transfer. The
receiver may raise and lower ready at will. The block never makes ``in_ready`` depend combinationally on
``in_valid`` or ``in_data``, and never makes ``out_valid`` or ``viol_valid`` depend on the ready that
returns.

Shot record
-----------

The same 80-bit record is used on ``in_data`` and ``out_data``. Coordinates are in grid units of the writer.
A shot covers the grid cells from x to x + width - 1 and from y to y + height - 1, so its far edges are
stored inclusive.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Bits
     - Field
     - Meaning
   * - 79:60
     - x
     - Left edge
   * - 59:40
     - y
     - Bottom edge
   * - 39:28
     - width
     - Width in grid units
   * - 27:16
     - height
     - Height in grid units
   * - 15:13
     - shape
     - 0 rectangle; 1 to 4 a 45-degree right triangle whose right angle is at the lower left, lower right,
       upper left or upper right corner of its bounding box; 5 to 7 are not defined
   * - 12:5
     - dose
     - Dose class of the shot
   * - 4:3
     - user
     - Passed through unchanged
   * - 2
     - reported
     - Output only: a violation record was issued for this shot. Set only on the shot's first record, and 0
       on deferred records
   * - 1
     - piece
     - Output only: a deferred record, that is a further piece of a cut or split shot
   * - 0
     - more
     - Output only: further pieces of this shot follow. Set only on the first record of a shot with more
       than one piece, and 0 on deferred records

The block ignores bits 2 to 0 of an input record and takes them as zero.

A triangle is checked by its bounding box. A 45-degree triangle has equal legs, so its width and height must
be equal.

Shot order
~~~~~~~~~~

Shots must arrive with x never decreasing. A shot whose x is smaller than that of the shot before it starts a
new field: the block first finishes every earlier shot, then forgets the whole window, so that no shot of
the new field is checked against a shot of the old one. ``in_ready`` stays low meanwhile.

Violation record
----------------

At most one violation record is issued for each shot, and only when at least one reason bit is set. The
records leave in the order in which their shots were accepted.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - reasons
     - One bit for each reason in the table below
   * - 23:12
     - sequence
     - Sequence number of the shot: the count of shots accepted since ``rst_n`` was released, modulo 4096,
       starting at 0
   * - 11:8
     - neighbors
     - Number of stored pieces that overlap the shot (0 to 8), or 15 when the shot was not dose-checked
   * - 7:0
     - dose
     - Largest summed dose over the overlaps of the shot, saturated at 255; 0 when there is no overlap or
       the shot was not dose-checked

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Reason
     - Set when
   * - 24
     - UNDERSIZE
     - width or height is below its minimum, or is 0
   * - 25
     - OVERSIZE
     - a triangle is wider or taller than the aperture, so it cannot be split
   * - 26
     - MALFORMED
     - the shape code is 5 to 7, a triangle has unequal legs, or x + width or y + height exceeds 2\ :sup:`20`
   * - 27
     - OVERDOSE
     - at least one overdosed overlap was left in the output (see the rules below)
   * - 28
     - NEIGHBORS
     - the search met more than it can hold: more than eight tree words at one of the four SRAM levels,
       more than eight live level-8 nodes (16 candidate slots), or more than eight window records that
       overlap the shot in its lookup (a shot just behind a cut can meet the whole cut shot there); the shot
       was not dose-checked. The SRAM levels keep bounds in 1,024-unit y blocks and 16-unit x blocks, so a
       shot can meet this with no stored piece overlapping it when stored pieces lie close to it in y. It can
       come with LATE, when the search has already found more than 16 candidate slots and runs out of time
       before it has read every tree word that it needs. A lookup that meets more than eight overlapping
       records sets NEIGHBORS alone
   * - 29
     - WINDOW_FULL
     - the shot, or one of its cut pieces, found no free slot and was not stored
   * - 30
     - LATE
     - the dose check, or the storing or output of a cut, could not finish within the latency bound; the
       shot was passed on as it came and was not dose-checked. A rectangle over the aperture is still split,
       as in rule 3. A LATE shot that found no free slot is also reported as WINDOW_FULL
   * - 31
     - (none)
     - Always 0

What happens to a shot
----------------------

Each accepted shot is handled by the rules below, in this order. The limits are the register values in force
for that shot (see `Limit updates`_).

#. A malformed shot is passed on unchanged, is not stored and is not dose-checked. It is reported as
   MALFORMED alone, with neighbors 15 and dose 0.
#. An undersize shot is reported and otherwise handled like any other shot, except for a zero size (rule 4).
#. A rectangle wider than MAX_WIDTH is split into two columns, the left one ceil(width/2) wide and the right
   one floor(width/2). A rectangle taller than MAX_HEIGHT is split into two rows in the same way, the lower
   one ceil(height/2) high. Because the aperture is at least 2048, each piece fits. The pieces leave column by
   column, the lower piece first. A triangle over the aperture is passed on whole and reported as OVERSIZE.
#. The shot is stored in the window, whole, unless the window is full (WINDOW_FULL). A shot of zero width or
   height overlaps nothing and is never stored, but it is still reported as WINDOW_FULL when the window is
   full.
#. The shot is dose-checked against the stored pieces that overlap it. A stored piece is what an earlier shot
   of the same field left in the window: a whole shot, or the pieces of a cut. A triangle counts as its
   bounding box. The overlap of two boxes is the box of the cells that both cover, and its area is
   its width times its height. A pair is overdosed when dose + neighbor's dose exceeds DOSE_LIMIT and the
   overlap area is at least MIN_OVERLAP.
#. If more than eight stored pieces overlap the shot, the shot is not dose-checked. It is reported as
   NEIGHBORS, or as LATE when its search runs out of time first. It is treated as if the check had found
   nothing, and is still split if it is over the aperture.
#. If no pair is overdosed, the shot leaves as it came (or as its split pieces).
#. Otherwise the overlap to cut is that of the overdosed pair with the largest area. Ties go to the
   neighbor with the smaller x, then the smaller y, then the smaller width, then the smaller height. The
   shot is cut when all of these hold: CUT_ENABLE is 1, the shot is a rectangle, it was not split, removing
   the overlap leaves one to three rectangles, and each of them is at least MIN_WIDTH wide and MIN_HEIGHT
   high. Otherwise the shot leaves unchanged and OVERDOSE is reported.
#. A cut shot leaves as the rectangles that remain, in this order, each only where it is not empty: the
   strip below the overlap over the whole width, the strip above it over the whole width, the part left of
   the overlap and the part right of it, both at the overlap's height. If more than one pair was
   overdosed, OVERDOSE is reported as well, because the other overlaps may remain.
#. A cut shot's window entry is replaced by its pieces. Later shots see the pieces, never the whole shot.
   The first piece takes the shot's slot, and each further piece needs a free slot of its own; a piece that
   finds none is not stored (WINDOW_FULL). A shot that was not stored stores none of its pieces.

Every piece of a shot carries the shot's dose and flags, and shape 0 (rectangle). A split or cut never
leaves a shot with no record.

Expiry cannot change this outcome, because a stored piece is freed only once no current or later shot can
overlap it: when bits 19 to 10 of its far x edge are below bits 19 to 10 of the x of the oldest shot in flight
(or, with none in flight, of the shot waiting at the input). So a piece stays stored for up to 1,024 units
beyond its far edge, and for up to 32 cycles more. The window is full only when 512 pieces are stored by that
rule. A shot is in flight from the edge that accepts it until the re-fracture unit has handed on its last
record and its violation record, which is never later than they leave the block.

Record order and timing
-----------------------

Each shot gives exactly one first record: the shot itself or its first piece. Further pieces are deferred
records, marked with the piece bit.

- First records leave in the order in which the shots were accepted.
- Deferred records leave in the order of their shots, and in piece order within a shot, never before their
  own shot's first record.
- A first record may leave before the deferred records of earlier shots. Apart from that, the
  interleaving of first and deferred records is free.
- Violation records leave in shot order on their own link. Their timing relative to the east link is free.

While ``out_ready`` and ``viol_ready`` are high, the first record of each shot leaves at most 36 ``clk``
cycles after the edge that accepted it. The block keeps this bound by dropping the dose check of a shot that
would miss it, and reports such a shot as LATE. The bound holds for every shot during whose life, from
acceptance to its first record, both readies stay high, however recently an earlier stall ended.

A shot can be LATE when stored pieces lie near it, or near one of the 20 shots accepted before it, in the
tree's coarse bounds (1,024-unit y blocks and 16-unit x blocks), even when none of them overlaps it, when one
of those shots was cut or split, with three lanes, when the shots ahead of it each overlap seven or eight
stored pieces while it meets stored pieces that the shots just before it did not meet, and when the stored
pieces that it and the shots before it meet took slots under more tree words at one level than the tree holds,
which depends on what the window held when they arrived. On the sustained workload of the plan 42 or 43 shots
in 4,000 are LATE, and 1,000 shots take 2,469.6 to 2,471.4 cycles, depending on the cycle after the release of
``rst_n`` at which the first shot is accepted. The figures repeat every eight cycles of that start, the round
of the expiry scan, and the range is that of every start from the 15th cycle after the release, the bench's
earliest, to the 151st, which take each phase of that round 17 times (``make workload-start-cycles``, r50, on
the RTL of commit 577048d). In 41 of the 42 LATE shots of the first start the missed neighbors could not all
be read from the window in time (r49).

The block accepts one shot every two cycles at most. With every neighbor cached it takes one shot every two
cycles, and with three lanes a shot with seven or eight neighbors takes a third cycle for its lane beats, where
the neighbors' tree words fit the tree's copies. The search of the first shot that meets a group of stored
pieces reads their tree words at a cycle each. The tree holds one such word at its first SRAM level, two at
the second and three at each of the last two, so the shots behind it that meet the same pieces compare them
within their two cycles, or the three of seven or eight neighbors. A third word at one of the last two levels
takes a third cycle. Where the pieces lie under more words at one level than it holds, every such shot reads
a word in an extra cycle, and most of them leave LATE: over eight pieces whose slots lie under four words at
each of the last two levels, all 109 shots after the first one (the plan, Word cache).
A stored piece that ends left of a shot can cost it no window read: the block keeps up to two such pieces
that earlier shots of the field read, and the stored shot just before it (the plan, sections Search, Word
cache and Passed slots).
``in_ready`` is low:

- while ``rst_n`` is asserted, and after its release until the core holds the current limits;
- while a limit update is being taken (see `Limit updates`_);
- while a shot that starts a new field waits for the earlier shots to finish;
- in the cycle after each accepted shot, and while no shot has been offered for a full cycle (the block looks
  at each offered shot for one cycle before it takes it);
- while the output queue holds any record, that is after ``out_ready`` was low, until the queue is empty;
- while ten shots are between acceptance and the end of their neighbor lookup, or nine while the last shot
  handed to the lanes takes three beats;
- in the three cycles after the edge that accepts a rectangle wider than MAX_WIDTH and taller than
  MAX_HEIGHT, malformed or not, so that the next shot is accepted four cycles later at the earliest (if the
  pipeline holds that rectangle at the input, the next shot is accepted no sooner than three cycles after the
  edge at which it moves on);
- while 20 shots are in flight;
- while six cuts wait for the shots that were looked up before their pieces reached the window;
- while the insertions of a cut's further pieces wait for the tree;
- while the violation queue or the deferred records could not hold what the shots in flight may produce;
- once the re-fracture unit has handed deferred records to the output buffer in four cycles in a row, until
  a cycle without one;
- while the search or the window reads of earlier shots hold the pipeline.

Registers
---------

The APB slave has no wait states, except right after ``presetn`` is released. Addresses are byte addresses, and every register is 32 bits wide. An
access to an address not in the table answers with ``apb_pslverr`` high, returns 0 and changes nothing. A
write to a read-only register also answers with ``apb_pslverr`` and changes nothing. Reserved bits read as 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 22 42

   * - Offset
     - Register
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x41444346
     - Block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
     - [0] CUT_ENABLE: cut overdosed overlaps; when 0 they are only reported
   * - 0x008
     - MIN_SIZE
     - RW
     - 0x00040004
     - [11:0] MIN_WIDTH, [27:16] MIN_HEIGHT
   * - 0x00C
     - APERTURE
     - RW
     - 0x0FFF0FFF
     - [11:0] MAX_WIDTH, [27:16] MAX_HEIGHT; bits 11 and 27 always read 1, so each limit lies between
       2048 and 4095
   * - 0x010
     - DOSE_LIMIT
     - RW
     - 0x00000100
     - [8:0] largest summed dose that is not overdosed
   * - 0x014
     - MIN_OVERLAP
     - RW
     - 0x00000001
     - [23:0] smallest overlap area that counts as overdosed
   * - 0x018
     - STATUS
     - RO
     - 0x00000000
     - [0] READY: the core holds the current limits. It reads 0 from a limit write until the core has
       taken that set, in a read that follows the write at once as well. [1] WINDOW_FULL_SEEN: a shot or
       piece found the window full since ``rst_n`` was released
   * - 0x01C
     - SHOT_COUNT
     - RO
     - 0x00000000
     - Shots accepted since ``rst_n`` was released
   * - 0x020
     - VIOLATION_COUNT
     - RO
     - 0x00000000
     - Violation records issued since ``rst_n`` was released
   * - 0x024
     - REVISION
     - RO
     - 0x00000001
     - [3:0] STEPPING: 1 in ``aquifer_dcf_compact125``. Unmapped in ``aquifer_dcf`` and
       ``aquifer_dcf_eco125`` (see below)

CONTROL to MIN_OVERLAP are the limits. STATUS, SHOT_COUNT and VIOLATION_COUNT come from the core. They are
copied into the ``pclk`` domain continually, so a read returns a value at most 24 ``pclk`` cycles old.
SHOT_COUNT counts a shot one ``clk`` cycle after the edge that accepted it. While
``rst_n`` is asserted, a read of any of these three answers with ``apb_pslverr`` and returns 0. The news of
the reset crosses to the ``pclk`` domain, so this starts up to three ``pclk`` cycles after ``rst_n`` falls
and ends a few cycles after its release.

REVISION lets software tell the derivative from the other revisions. It exists in ``aquifer_dcf_compact125``,
where it reads 0x00000001. STEPPING, bits 3 to 0, is 1, and bits 31 to 4 read 0. The value is wired in the
layout and held in no flop, so the reset value is the value and neither reset changes it. In ``aquifer_dcf``
and ``aquifer_dcf_eco125`` the word is unmapped, so an access to 0x024 answers with ``apb_pslverr`` and a read
returns 0. A write to REVISION answers with ``apb_pslverr`` and changes nothing, as a write to any read-only
register does. REVISION does not come from the core, so a read of it answers without an error while ``rst_n``
is asserted. An access that starts in the first ``pclk`` cycle after ``presetn`` is released waits for
``apb_pready``, as an access to any register does, and then returns the value. The words from 0x028 up stay
unmapped in every revision.

Limit updates
~~~~~~~~~~~~~

A write to a limit register takes effect in the register at once, and an APB read returns the new value. The
APB side then sends all limits to the core together. Writes that arrive while a transfer is in flight are
gathered into the next transfer. When the core receives a set of limits it lowers ``in_ready``, lets every
accepted shot finish with the old set, takes the new set and raises ``in_ready`` again. So each shot is
handled entirely with one set of limits. Which of the shots accepted around a write see the new set is free,
but once a shot has seen it, every later shot sees it too.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Case
     - Core (``rst_n``)
     - APB side (``presetn``)
   * - While asserted
     - ``in_ready``, ``out_valid`` and ``viol_valid`` are low. Shots in flight, the window, the queues and
       the counters are lost. APB reads of STATUS, SHOT_COUNT and VIOLATION_COUNT answer with
       ``apb_pslverr``. Limit registers keep their values.
     - Registers return to their reset values. The core keeps the limits that it last took, ignores the
       crossing and goes on with its traffic.
   * - After release
     - The core starts with the reset values of the limits. The APB side sees that the core holds no
       limits and sends it all current limits, and ``in_ready`` rises once the core holds them. The
       sequence number restarts at 0.
     - The APB side sends all limits, now at their reset values, to the core, which takes them as in
       `Limit updates`_.
   * - First cycle after release
     - A shot offered in the first cycle waits until ``in_ready`` rises.
     - An access in the first ``pclk`` cycle after release waits for ``apb_pready`` and is then served
       normally.

A reset of one domain alone never disturbs the other. In particular, an APB reset asserted while a limit
transfer is in flight never leaves the core with a half-written or cleared set of limits: the core commits a
received set only when the APB side was still out of reset, and the request still raised, four ``clk``
cycles after the set arrived.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An APB write to a limit while shots flow
     - As in `Limit updates`_: each shot sees one whole set, and the change takes effect between two shots.
   * - Two writes to limits in quick succession
     - The core ends up with the values of the last write. It may or may not take the first set on its own.
   * - An APB read of SHOT_COUNT while shots are accepted
     - Returns a count between the values before and after the read.
   * - A slot freed by expiry and given to a new shot while the slot is cached
     - The new shot's window write replaces the cached copy at once, so no later shot sees the old shot.
   * - Two shots in a row that insert into the same tree node
     - The second sees the first's update through forwarding. The outcome is as if the shots were handled one
       at a time.
   * - A shot that lies inside the part cut from the shot just ahead
     - The shot sees only the pieces of the cut shot, as the rules above say, although those pieces may not
       yet be in the window when it is checked.
   * - ``rst_n`` and ``presetn`` released in the same cycle
     - Both sides start from reset values and the core takes the reset values of the limits.

Test mode
---------

``test_mode`` is high through scan test. With ``scan_en`` low it changes two things. ``rst_n`` and
``presetn`` bypass their synchronizers, so each acts on the flops of its domain at once, on release as well as
on assertion. The clock gates of the interval tree are open, so its registers load in every cycle.

With ``test_mode`` high and ``scan_en`` low you can rely on what the table gives, and on nothing else.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Case
     - Core (``rst_n``)
     - APB side (``presetn``)
   * - While asserted
     - As in `Resets`_. You may raise ``test_mode`` in the cycle in which you assert ``rst_n``, in
       mid-traffic. The shots in flight are then lost as in any core reset.
     - As in `Resets`_.
   * - After release
     - The core leaves reset at the first rising ``clk`` edge after the release. ``in_ready`` stays low
       until the core holds the current limits, which the APB side sends once. Reads of STATUS,
       SHOT_COUNT and VIOLATION_COUNT answer with ``apb_pslverr`` until the news of the release has crossed,
       a few cycles as in functional mode. READY then reads 0 until the core holds the limits and 1 from
       then on.
     - ``apb_pready`` is high from the first rising ``pclk`` edge after the release, so an access that
       starts in the first ``pclk`` cycle after the release has no wait state. The registers hold their
       reset values, and the APB side sends them to the core once. READY reads 0 until the core holds
       them and 1 from then on.
   * - Register accesses and limit transfers
     - As in functional mode.
     - As in functional mode.

Shots are not supported in test mode, and you must not offer any while ``test_mode`` is high. The block may
still take an offered shot, but the records and violation records that follow, their number and their
timing are not specified. Raising ``test_mode`` also spoils the neighbor search over the pieces already
stored, even when no shot is offered. After ``test_mode`` falls, the block handles shots as specified once
the window has been cleared, either by an assertion of ``rst_n`` or by a shot that starts a new field (see
`Shot order`_). If shots were offered while ``test_mode`` was high, you must assert ``rst_n`` before you
offer more.

No synchronizer protects a release in test mode, so you must release each reset synchronously to its own
clock. Only the scan shift mode times the resets in test mode, as inputs of their clock domains with the
port budget of that mode (a change at most 16 ns after the rising edge of the 40 ns shift clock).

Keep ``test_mode`` high for at least two rising edges of a reset's clock after you release that reset. If
``test_mode`` falls sooner, the domain returns to reset until its synchronizer releases it, two edges after
the release at the port.
