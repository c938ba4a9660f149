Kitwe-MVX plan
==============

Kitwe-MVX is the motion-vector prediction exchange unit of one encoder
cluster. Four encoder cores encode the CTU rows of an 8K60 picture in a
wavefront, core ``k`` taking rows ``r`` with ``r mod 4 = k``. Each core has
its own partition (``kitwe_part``, placed four times as ``u_part0`` to
``u_part3``) that builds merge and AMVP candidate lists from the motion of
the CTU being encoded. The top (``kitwe_mvx``) holds the picture's bottom
motion line, which carries motion from one CTU row to the next, and an AXI4
port that reads collocated motion and writes compressed motion. The design
is built for ASAP7 at 1.40 GHz on ``core_clk``.

Ports, word formats and the outcome of transfers that meet on one resource
are given in the Kitwe-MVX interface.

Levels and sizing
-----------------

=========  ===============  ==============================  ==================  =====
Level      Module           Instances                       Planned cells       SRAMs
=========  ===============  ==============================  ==================  =====
Partition  ``kitwe_part``   ``u_part0`` to ``u_part3``      56,000              7
Top        ``kitwe_mvx``    one                             35,000 of its own   10
=========  ===============  ==============================  ==================  =====

The number of candidate lanes per partition is ``LANES`` in
``rtl/kitwe_pkg.sv``. It is 1 in this build. The accepted range is 1 to 3,
and 2 was planned. The first synthesis gave 86,744 cells at two lanes and
50,716 at one, against the 56,000 planned for a partition, so one lane is
the nearest size inside the range (run "Lane count from the first
synthesis"). Every lane-dependent width follows from it, so each core has
one request, one response and one commit channel. ``LANES`` is never set by
a parameter override, because the sign-off configurations instantiate the
partition as written.

A lane must deliver one candidate set every four cycles. At 1.40 GHz a core
has 45 cycles per 4x4 luma unit of its quarter of the stream, which is
46,080 cycles per CTU.

Partition
---------

The partition takes requests and commits from its core, keeps the motion
of the current CTU, and builds one candidate set per request in its lane.
Every port is registered at the boundary.

Core-port registers
~~~~~~~~~~~~~~~~~~~

The encoder core abuts the partition, and its inputs arrive 330 ps into the
714 ps cycle. Each core-port input therefore meets a flip-flop at the port and
nothing else of width, and each core-port output is driven by a flip-flop
whose output goes to the pin alone. Internal logic reads a twin flop that is
loaded with exactly the same value as the port flop.

==============================  =======================================  ========================================
Register                        Loads                                    Drives
==============================  =======================================  ========================================
``port_lane_valid``             ``req_valid`` or ``cmt_valid``, ANDed    the head of the ingress in cycle 1
``port_commit_valid``           with its own twin ready
``port_lane_word``              ``req_data`` or ``cmt_data``, while      the head in cycle 1, the ingress queue
``port_commit_word``            its twin ready is high
ingress queue, two groups       a port group not taken whole in cycle 1  the head while it holds a group
``req_ready``, ``cmt_ready``    the ready rule below                     their pins only
``lane_open``, ``commit_open``  the same values as the port readies      port register loads, ready rule, credits
``rsp_valid``                   set from the FIFO or the builder,        its pin only
                                cleared by ``rsp_ready``
``output_full``                 the same value as ``rsp_valid``          output register load, FIFO pop
``rsp_data``                    the FIFO head or the builder output,     its pins only
                                while ``output_full`` is low
==============================  =======================================  ========================================

A transfer in cycle 0 is held in the port registers in cycle 1. While the
ingress queue is empty the port registers are the head group, so the
sequencer hands a request to its lane, or a commit to the commit
engine, in cycle 1, as it would with no port registers. A group that is not
taken whole in cycle 1 moves into the queue with the items that are left,
and the queue then supplies the head until it is empty again. The port
registers add no cycle to a request or a commit.

The ports are opened for the next cycle when the groups that the queue will
hold at the end of this cycle, plus one if any ready is high now, come to at
most one, and no configuration packet waits in the head, in the second queue
entry or in the port registers. The port registers count as the front of
the queue, so the readies follow the same sequence as when every word was
written straight into the queue, and the configuration and ordering rules
of "Ingress and ordering" hold unchanged.

``rsp_ready`` loads no data register. It reaches the D pins of
``rsp_valid`` and ``output_full``, and through the lane's four-bit credit
sum and compare, those of the credit count and of the two ready flops of
its lane.

============================  ======  =====
Figure (testbench run)        Before  After
============================  ======  =====
``candidate_latency_cycles``  12      12
(``+test=latency``)
``cycles_per_list``           3.904   3.904
(``+test=workload``)
============================  ======  =====

The testbench's twelve runs print the same output, cycle numbers included,
with and without the port registers. The line handoff is unchanged too.

Ingress and ordering
~~~~~~~~~~~~~~~~~~~~

Words accepted in one cycle form an ingress group, and groups are handled
in acceptance order. Inside a group the requests go first in lane order,
then the commit. The ingress holds two groups.

The lane has a three-entry request queue, a read slot, the candidate list
builder and a response FIFO of three sets ahead of the output register. It accepts a request only while the sets it already holds,
counted from port acceptance to port transfer, leave room in the FIFO and
the output register. If you hold ``rsp_ready`` low, the lane therefore
stops accepting after four requests.

Requests and commits are ordered by acceptance:

* Every request carries the number of commits accepted before it. It
  starts its reads only when that many commits have finished their
  motion-field writes, left-column writes and history update.
* A commit starts only when no earlier request is still in its queue or
  read slot. A commit can therefore start in the cycle in which an earlier
  request's builder input is valid, because the history update made in the
  commit's first cycle is seen from the next cycle. There is no cap on the
  wait, so a commit never overtakes an earlier request.
* A commit writes one aligned 2x2 quad of its CU a cycle, inside the
  picture. The four units of a quad always lie in four different banks.
  The left-column writes run beside them, one unit row a cycle.
* The compressed readout of a finished CTU runs after the writes of its
  end-of-CTU commit. The next commit waits for the readout, and requests
  do not.

A configuration packet, ``CTU_START`` included, is applied only when every
earlier request has left its builder, no commit is queued or writing, the
compressed records of the last finished CTU have all left on ``cm_*``, and
the fetch engine has nothing outstanding. Every packet waits for the fetch
engine because pending fetches use the lag, the base addresses and the
picture size. It waits for the compressed records so that the collocated
reads of a later ``CTU_START`` reach the NoC port after the write of the CTU
before it. A next-row line fetch held for the end-of-CTU commit (see Fetch
engine) is not outstanding, so a packet inside the last CTU of a row never
waits for that CTU's own end. Every ready of the partition is low from the
second cycle after a packet's transfer through the cycle in which the packet
is applied. Because the ready outputs are registered, one more word can
still be accepted in the cycle right after the packet, and that word is
ordered after the packet. No request is taken in the cycle after a packet is
applied.

On every channel where the partition is the sender, the output register
loads only while it is empty and the port's ready clears only the valid
flop. Such a channel carries at most one transfer every two cycles, and no
ready input drives a data enable.

Request pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the request is accepted at the port.

=======  ==========================================================================
Cycle    Stage
=======  ==========================================================================
0        Transfer at the port into the port registers
1        Decode into the read slot: positions of A0, A1, B0, B1, B2, C0 and C1,
         legality check, source of each neighbor
2        Read slot: requests to the memory arbiters
3        Records return from the SRAMs and go straight to the builder input
4 to 8   Candidate list builder (``CAND_LATENCY`` = 5), set out in cycle 8
9        Output register, ``rsp_valid`` high
=======  ==========================================================================

A request that finds the read slot busy waits in the queue, decoded, and
enters the slot in the cycle in which its predecessor's last read is
granted. Without contention the set is valid in cycle 9 when every memory
is read once. Each further read from the same memory adds one cycle. A C0
record with ``dir`` 0 adds two cycles for the C1 read, which runs beside
the spatial reads. The slowest uncontended request is a CU at unit (0, 0) of a
CTU with a left column and an above line. Its four reads of the line
buffer put the set at the port in cycle 12, which is the specification's
limit of 12 cycles from acceptance to a valid set. A read lost to a commit
adds one cycle each time.

Reads
~~~~~

The read slot asks every memory, each cycle, for the lowest pending
neighbor that it holds, and it can read all six memories (four motion-field
banks, the line buffer and the collocated window) in one cycle. The
above-right record, the above-left corner and the right buffer are
registers, taken in the slot's first cycle. The written flag of a
motion-field unit is read beside its record. A request leaves the read
slot in the cycle of its last grant, and a launch register carries it to
the builder input in the next cycle, when its last records return. A
request whose last read is of C0 stays one cycle longer, because the
direction of C0 is known only when its record returns. A CU at unit (0, 0)
with four line-buffer reads therefore holds the slot for four cycles, which
is the list rate of one set every four cycles.

==================  ==========================================================
Memory              Users, highest priority first
==================  ==========================================================
Motion-field bank   commit quad write, compressed readout, lane
Line buffer         fetched record, commit left-column write, corner capture, lane
Collocated window   fetched record, lane
==================  ==========================================================

C0 is read first, and C1 only when C0 is unusable or its record has
``dir`` 0. The builder is told that a collocated record is available only
when its ``dir`` is not 0. A neighbor inside a CU that was already read, or
inside the last committed CU, is read again from its memory. The bypass
that would skip such reads is not built.

Motion field and bank hash
~~~~~~~~~~~~~~~~~~~~~~~~~~

The motion field holds the 1,024 units of the CTU in four
``kitwe_sram_256x128``. Unit ``(x, y)`` lies in bank ``mf_bank(x, y)`` at
address ``{y[4:1], x[4:1]}``. The bank is ``{high, low}`` with

* ``low = x[0] xor parity(x and 11010) xor parity(y and 00010)``
* ``high = y[0] xor parity(x and 00010) xor parity(y and 11100)``

Bit 0 of x and y is left out of the masks, so every aligned 2x2 quad falls
in four banks and the bank and address together are one-to-one. The masks
were chosen by enumerating every CU shape and position of a 128x128 CTU (see
Verification plan).

Fetch engine
~~~~~~~~~~~~

The fetch engine works one CTU ahead. The next CTU of CTU ``(r, c)`` is
``(r, c + 1)``, or ``(r + 4, 0)`` after the last column if that row lies
in the picture. A ``CTU_START`` for the CTU that was prefetched swaps the
slots and keeps their records. Any other ``CTU_START`` starts a picture:
the partition fetches the CTU's own line and collocated records first, and
requests that need them wait. A ``CTU_START`` with bit 13 set (the first CTU
of the partition in a picture) is always such a CTU, because prefetches
never cross a picture, so the partition needs no separate decode of the bit.
The first ``CTU_START`` after a reset is also one.

Every line fetch has ``x`` 0, ``row`` one above the fetched CTU's row and the
current parity. ``wait_col`` is min(column of that CTU + lag - 1, last
column). Fetches are issued in this order:

======  ===============================================  ==========================================
Order   Fetch                                            Condition
======  ===============================================  ==========================================
1       own above-right, column c + 1, count 1           not prefetched, row > 0, c not last
2       own above line, column c, count 32               not prefetched, row > 0
3       next above-right, column of next + 1, count 1    next exists, its row > 0, not last column
4       next above line, column of next, count 32        next exists, its row > 0
======  ===============================================  ==========================================

The next CTU's above line waits until the corner has been copied out of the
slot that it overwrites. Collocated reads are issued in this order: the own
CTU (only if not prefetched), the next CTU, then the CTU to the right of
the next one. Only the first 16x16 column of that last read (records 0, 8,
and so on to 56) is kept, in the right buffer, because it is the only part
that a C0 position can reach. Each CTU is therefore read twice from the NoC.

When the next CTU is ``(r + 4, 0)``, fetches 3 and 4 also wait until the
end-of-CTU commit of the current CTU is accepted, and they are sent with the
configuration in force then. Row ``r + 3`` reaches their wait column only
after row ``r`` has ended column min(4 (lag - 1), last column), which in a
picture at most 4 (lag - 1) + 1 CTUs wide is the current CTU. With the
hold, everything that a packet inside CTU ``(r, c)`` waits for depends only
on earlier rows, and after the end-of-CTU commit only on rows ``r + 1`` to
``r + 3``, which never wait for row ``r + 4``. A packet therefore cannot
close a loop in the wavefront at any lag or width.

A bottom-line run is held only by this partition's outstanding fetch of the
same column, one row up and in the same picture. A wider hold deadlocks a
picture one or two CTUs wide (see Protocol models).

Memory map
~~~~~~~~~~

The line buffer is two ``kitwe_sram_128x64`` on one address. The low one
holds record bits 63:0 and the high one bits 119:64.

=========  ===============================================================
Address    Content
=========  ===============================================================
0 to 31    above slot 0, unit x
32 to 63   above slot 1, unit x
64 to 95   left slot 0, unit y
96 to 127  left slot 1, unit y
=========  ===============================================================

The current CTU reads one above slot and one left slot. The prefetch fills
the other above slot, and commits fill the other left slot with the records
of unit column 31, or of the last unit column inside the picture.

The collocated window is one ``kitwe_sram_128x64``. Addresses 0 to 63 hold
slot 0 and 64 to 127 slot 1, each with the 64 compressed records of one CTU
in record order. C0 in block column 8 reads the next CTU's slot once that
slot is complete, and the right buffer before then.

=================  =========================================================
Register           Content
=================  =========================================================
``above_right``    unit 0 of column c + 1, row r - 1
``next_right``     above-right record prefetched for the next CTU
``above_left``     unit 31 of column c - 1, row r - 1, copied at ``CTU_START``
``right_buffer``   records 0, 8, ... 56 of the CTU to the right of the next one
``written``        1,024 flags, one per unit, cleared at ``CTU_START``
=================  =========================================================

Commit engine and compressed motion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bottom-line run of a commit is built when the commit is accepted, so
the end-of-CTU run leaves the partition's output register in cycle 2. The
bottom line is the last 4x4 row inside the picture, so a partial last CTU
row writes one too. Bit 145 (``last``) of a run is set on every run of the
picture's last CTU row and bit 146 (``last_col``) on every run of its last
CTU column, which the line store does not use.

When the end-of-CTU commit has written, the partition reads the top-left
unit of each 16x16 block from the motion field, one a cycle in record
order, compresses it over three register stages and sends it on ``cm_*``.
``cm_addr`` is latched once for the CTU. A block outside the picture, or an
intra or IBC block, is sent as 0.

Candidate lists
---------------

A request names a CU by its top-left unit ``(x, y)`` and its size in samples
``W`` by ``H``. ``Wu = W / 4`` and ``Hu = H / 4`` are its size in units.
Positions count in 4x4 units from the CTU's top-left unit.

Spatial neighbors
~~~~~~~~~~~~~~~~~

=====  ======================
Name   Unit
=====  ======================
A0     ``(x - 1, y + Hu)``
A1     ``(x - 1, y + Hu - 1)``
B0     ``(x + Wu, y - 1)``
B1     ``(x + Wu - 1, y - 1)``
B2     ``(x - 1, y - 1)``
=====  ======================

A neighbor is read from one of four places:

* Inside the CTU (``0 <= x, y <= 31``): the motion field. It is available
  only if a commit of the current CTU has already written that unit.
* Left column (``x = -1``, ``0 <= y <= 31``): the right column of the CTU to
  the left, which the partition wrote itself. It is unavailable in CTU
  column 0.
* Above line (``y = -1``, ``0 <= x <= 31``): the bottom line of the CTU row
  above, read from the line store. ``x = 32`` is the above-right record
  (unit 0 of the next column) and ``x = -1`` the above-left corner (unit 31
  of the previous column). The above line is unavailable in CTU row 0, the
  above-right record also in the last CTU column, and the corner also in
  column 0.
* Anything else (``y + Hu = 32`` for A0, ``x + Wu = 32`` with ``y >= 0`` for
  B0) is not yet coded and is unavailable.

A neighbor whose unit lies outside the picture is unavailable. An available
neighbor is a regular source if its ``dir`` is not 0 and ``ibc`` is 0, and
an IBC source if ``ibc`` is 1.

Two candidates have the same motion if their ``dir`` is equal and, for each
list that ``dir`` uses, the motion vector and reference index are equal.

Regular merge list
~~~~~~~~~~~~~~~~~~

The list holds six candidates, built in this order until it is full:

1. Spatial, in the order B1, A1, B0, A0, B2, each a regular source. A1 is
   left out if it has the same motion as B1, B0 if the same as B1, A0 if the
   same as A1, and B2 if the same as A1 or B1. B2 is considered only while
   the list holds fewer than four candidates. A spatial candidate copies
   ``mv``, ``ref``, ``dir``, ``bcw`` and ``hpel``.
2. Temporal, from the collocated record C0, else C1 (see below), with
   reference index 0 in each list, ``bcw`` 0 and ``hpel`` 0. It is not
   pruned.
3. History, from the newest entry to the oldest, regular entries only, while
   the list holds fewer than five candidates. An entry is left out if it has
   the same motion as the A1 or the B1 candidate of step 1.
4. Pairwise average of candidates 0 and 1, when the list holds two to five
   candidates. For each list ``X``: if both use ``X``, the vector is the
   average of the two (sum, then halved toward zero) with candidate 0's
   reference index; if one uses ``X``, its vector and reference; if neither,
   ``X`` is unused. ``bcw`` is 0, and ``hpel`` is candidate 0's if both are
   equal, else 0.
5. Zero candidates. Zero candidate ``n`` (from 0) has zero vectors and
   reference index ``n`` in each list used, or 0 when ``n`` is at least the
   number of references. The number of references is the count of non-zero
   list 0 scale factors from index 0 up, and at least 1. Both lists are
   used (``dir`` 3) when the list 1 scale factor of index 0 is non-zero,
   else only list 0.

Unused list fields of every candidate are 0.

IBC merge list
~~~~~~~~~~~~~~

For a request with ``ibc`` set, the list is built from IBC sources only:
A1, then B1 unless it has the same block vector as A1; then history entries
with ``ibc`` set, newest first, each left out if it equals the A1 or B1
candidate; then zero candidates. Every IBC candidate but the zero ones has
``dir`` 1, reference 0, ``bcw`` 0, ``hpel`` 0 and the block vector in
``mv0``. A zero candidate of the IBC list is an all-zero word (``dir`` 0).
The AMVP predictors of an IBC request are the block vectors of merge
candidates 0 and 1.

AMVP pair
~~~~~~~~~

For a regular request the pair predicts list ``X = amvp_list`` with
reference index ``R = amvp_ref``:

1. A: the first of A0, A1 that is a regular source using ``X`` with
   reference ``R``.
2. B: the first of B0, B1, B2 under the same rule. If A and B are both found
   and equal, B is dropped.
3. Temporal, while fewer than two: the collocated motion of list ``X`` (or
   its other list if it does not use ``X``), scaled by the factor of list
   ``X`` and reference ``R``.
4. History, while fewer than two: regular entries from the newest, each
   using ``X`` with reference ``R``, taking that vector.
5. Zero vectors.

Temporal candidate
~~~~~~~~~~~~~~~~~~

C0 is the unit ``(x + Wu, y + Hu)`` and C1 the unit
``(x + Wu / 2, y + Hu / 2)``, with the halves rounded down. Each falls in the
16x16 block ``(ux div 4, uy div 4)`` of the collocated picture. C0 is used
only if ``y + Hu <= 31`` (same CTU row) and the unit lies inside the
picture. Its block column may be 8, which is column 0 of the next CTU. C1 is
read only when C0 is unusable or its record has ``dir`` 0. If both have
``dir`` 0 there is no temporal candidate.

The compressed vector fields are restored with the mantissa and exponent
rule below, then scaled. For the merge candidate, list 0 takes the record's
list 0 vector if it uses list 0, else its list 1 vector; list 1 likewise.
List 1 is used only if the list 1 scale factor of index 0 is non-zero. Each
component ``v`` is scaled by the factor ``f`` as

``clip(-131072, 131071, sign(f * v) * ((abs(f * v) + 127) >> 8))``.

A factor of 0 therefore gives a zero vector.

Motion compression
~~~~~~~~~~~~~~~~~~

Each 18-bit component is stored in 10 bits, exponent in bits 3:0 and a
6-bit signed mantissa in bits 9:4. To compress ``v``: let ``s`` be ``-1``
for negative ``v`` and 0 otherwise, and
``scale = floor(log2((v xor s) or 31)) - 5``. If ``scale < 0`` the exponent is
0 and the mantissa is ``v``. Otherwise ``n = (v + (2^scale >> 1)) >> scale``,
the exponent is ``scale + ((n xor s) >> 5)`` and the mantissa is
``(n and 31) or (s << 5)``, kept to 6 bits. To restore: an exponent of 0
gives the mantissa, sign-extended; otherwise the value is
``(mantissa xor 32) << (exponent - 1)`` with the mantissa sign-extended
first.

The compressed record of a 16x16 block is taken from its top-left unit. A
block whose top-left unit lies outside the picture, or is intra or IBC, is
written with every field 0.

History table
~~~~~~~~~~~~~

Each lane holds a five-entry history table. A commit with ``history`` set
appends its record: an entry with the same motion and the same ``ibc`` flag
is removed first, else the oldest entry is dropped when the table is full.
A ``CTU_START`` with column 0 empties the table.

Candidate list builder
----------------------

The lane's ``kitwe_cand_list`` takes a request with its five spatial records
and its chosen collocated record in one cycle and returns the 648-bit set
exactly ``CAND_LATENCY`` (5) cycles later. It accepts a request in every
cycle, so it never stalls the lane. The lane's history table lives inside
it.

=====  ========================  ==============================================================
Cycle  Register at its end       Work
=====  ========================  ==============================================================
0      request, neighbors,       Capture the inputs, the factor of the AMVP list and
       history snapshot          reference, and the history table with last cycle's update.
1      pruned sources            Classify neighbors, compare the spatial pruning pairs and
                                 every history entry against A1 and B1, find the AMVP A and B
                                 groups and the two newest matching history entries, check
                                 the CU shape. Select the collocated vectors and form the
                                 Booth partial products of the six scaled components.
2      merge slots, AMVP order   Count the candidates, place each source in its slot, number
                                 the zero candidates, mark the temporal and pairwise slots.
                                 Drop AMVP B when it equals A. Sum the partial products with
                                 the rounding bias.
3      scaled vectors            Shift each product by its exponent and clip it to 18 bits.
4      candidate set             Insert the temporal candidate and predictor, form the
                                 pairwise average of candidates 0 and 1, register the set.
=====  ========================  ==============================================================

Only the valid bits and the history entry valid bits are reset. A reset
drops every request in flight and empties the history table.

History timing
~~~~~~~~~~~~~~

A history clear or append in cycle t is registered at the end of cycle t
and applied to the table at the end of cycle t + 1. A request captured at
the end of cycle t + 1 sees the update, and one captured at the end of
cycle t does not. When both come together, the table is emptied first and
the record becomes its only entry. Entries are stored with the fields of an
unused list cleared, so "same motion" is a plain compare of vectors,
references and ``dir``.

Temporal scaling
~~~~~~~~~~~~~~~~

A restored component is ``m << k``, with ``m`` a 7-bit signed significand
and ``k`` from 0 to 14. The product with the 13-bit factor is formed as
``f * m`` and shifted afterwards, which is exact and much smaller than a 13
by 18 multiply. The rounding of section "Temporal candidate" is folded in
before the shift:

``(f * m * 2^k + 127 + n) >> 8 = (f * m + ((127 + n) >> k)) >> (8 - k)``
for ``k < 8``, and ``f * m << (k - 8)`` otherwise, where ``n`` is 1 for a
negative product. The clip is detected from the product and ``k`` beside
the shift.

Where the rules leave room
~~~~~~~~~~~~~~~~~~~~~~~~~~

The builder and the reference model settle these points alike:

* A neighbor takes part in a pruning compare whenever it is a regular
  source, even if it was itself pruned. A1 that equals B1 still prunes A0.
* History candidates copy ``bcw`` and ``hpel`` like spatial ones.
* Block vectors are compared on ``mv0`` alone. IBC history entries may fill
  the IBC list up to six candidates.
* Zero candidates of the IBC list have ``dir`` 0. The rule that IBC
  candidates have ``dir`` 1 holds for candidates with a source.
* A restored component can reach 2^17 (a component of 130,048 or more
  rounds up), outside the 18-bit range. Scaling works on the full value, so
  such a component at a factor of 256 clips to 131,071.
* The reference indices of the collocated record are not used.
* A request whose ``w`` or ``h`` code is above 5, whose area is below 32
  samples, or which leaves the CTU or the picture gets a set of zero words,
  with every ``dir`` 0 and both predictors zero. The lane marks a CU that
  leaves the picture, because the builder cannot see the picture size.
* The scale factors must stay stable from a request's cycle 0 to cycle 5.
  The configuration rule above guarantees this.

Top
---

The top holds the four partitions, the line store with its crossbar and
scoreboard (``u_line_store``), the NoC port (``u_noc_port``) and four reset
synchronizers. Each ``enc{k}_*`` port reaches ``u_part{k}`` through one
``BUFx2`` of the top's own, placed in the rows between the die edge and the
partition (see Top floorplan). Every other signal between a partition and
the top is registered on the top side as well. A channel from a partition
lands in a two-entry receive queue whose ready is a flip-flop, and every
output to a partition comes from a flip-flop.

Line store and crossbar
~~~~~~~~~~~~~~~~~~~~~~~

The line store holds 1,920 records in eight ``fakeram_256x128`` banks. CTU
column ``c`` lives in bank ``c mod 8`` at address ``(c div 8) * 32 + x``.
Columns 60 to 63 are not valid.

Each port has its own run queue and fetch queue, and each is served in
order. A run never waits behind a fetch of its port, or the other way
round, because a shared in-order queue deadlocks the four ports in a ring
(see Protocol models).

Runs. The head of a run queue is offered to the bank of its column. Each
bank has one run slot and a round-robin arbiter over the four ports. A run
is accepted when it enters an empty slot, and the slot then writes one
record a cycle from ``x`` to ``x + count - 1``. A run of count 0 only
advances the scoreboard. Because the slot takes a run only when empty,
every earlier run of that bank has finished writing when an end run is
accepted.

Fetches. The head of a fetch queue moves into the port's active fetch
register when that register is empty, so a port's next fetch starts only
after its previous one has issued its last read. The active fetch waits
until the scoreboard releases it, then asks its bank for one record at a
time. Each bank arbitrates the ports' reads round-robin. When a write of
the run in the slot and a read both wait, the bank alternates between them.

A read of record ``x`` is held while the run in the slot of that bank
writes the same column and has not yet written ``x``. The check is made for
every record at its own read, so a read is granted as soon as its record is
written while the run goes on with the rest. Runs still in a queue do not
hold reads, because the scoreboard rule already orders a fetch after every
run that it reads. Every read has a fixed latency, so records return on
``ls_data`` in grant order, at most one a cycle per port. A read granted in
cycle ``g`` is in the bank's command register in ``g + 1``, at the SRAM
output in ``g + 2`` and on ``ls_data`` in ``g + 3``. The SRAM output goes
through the port select straight into the ``ls_data`` register, with no
data register in the bank.

Scoreboard
~~~~~~~~~~

The scoreboard holds, for each of the 60 columns, the last row committed
(6 bits), the picture parity and a last-row flag. A core reset sets every
column to row 63, parity 1 and the flag set, which reads as the last row of
an odd picture, so the first row-0 run of every column may write and no
fetch is released before a row 0 has ended its column.

A column advances in the first slot cycle of a run with ``end`` set, and
then shows that run's row, parity and ``last`` bit. No run advances another
column. A narrower picture therefore leaves the columns to its right
showing the rows of the last picture that wrote them, which may still be
working there.

=====================  ========================================================================
Request                Released when column ``wait_col`` (fetch) or ``column`` (run) shows
=====================  ========================================================================
fetch                  exactly the fetch's ``row`` with the same parity, not marked as a last row, and no run of the fetch's own port waits in its queue
run of row 0           a row with the last-row flag set, of either parity
run of any other row   not held
=====================  ========================================================================

The fetch compare is an exact match. The reset state shows row 63 of an odd
picture, and a later row of the fetch's own picture cannot be shown while
the row that fetches still waits, so "equal or later" would only admit
wrong matches. A row marked as its picture's last row never releases a
fetch, because the row above a fetching row is never the last. This matters
when a partition sits out pictures with fewer CTU rows than cores: it can
start two pictures after its last one, while a column still shows the last
row of the picture before last, which has the same parity. Both checks are
registered. A row-0 run is therefore accepted one cycle later than other
runs, and once its check has passed it stays passed, because only that run
can move its column on.

The row-0 rule asks for the last-row flag alone. A column that shows a last
row has no reader left, whichever picture wrote it, because no row reads
the line of a last row. Row 0 of every picture comes from core 0 in
picture order, so a picture that covers the column has ended its row 0
there before the next picture's row-0 runs reach the head of that queue. A
parity check would hold a wider picture forever in the columns right of a
narrower one when the picture that wrote them last has the wider picture's
parity. Marking those columns as done when the narrower picture ends would
hide the rows that the picture before it has still to fetch, and let row 0
of the next picture overwrite them.

The fetch check also takes a match from the bank that accepts the end run,
so a fetch is released in the cycle in which the scoreboard is written and
not one cycle later, when the scoreboard shows the run. The match is formed
combinationally from the run queue heads in the cycle in which the banks
arbitrate the run (cycle 3 of the handoff table, 4 for row 0). A head
matches a port's active fetch when it has ``end`` set and ``last`` clear
and its column, row and parity equal the fetch's ``wait_col``, ``row`` and
parity. The bank registers the match in its slot with the run and reports
it in the slot's first cycle, beside the scoreboard write. A matched fetch
is still held while a run of its own port waits in the run queue. A fetch
that was not yet active in the arbitration cycle, or whose port still had a
run queued, is released later by the scoreboard compare.

Line handoff
~~~~~~~~~~~~

The specification's limit of 10 cycles counts from the last bottom-line
record committed at one port to the first read of it granted to the core
below, without contention. The table follows an end-of-CTU commit of row
``r`` at partition ``k`` whose line is awaited by a fetch of partition
``k + 1``.

=====  ========================================================  =======
Cycle  Event                                                     Row 0
=====  ========================================================  =======
0      end-of-CTU commit accepted at partition ``k``             0
2      run leaves the partition's output register                2
3      run at the head of the top's run queue                    3
4      run accepted into the bank slot, scoreboard written,      5
       waiting fetch of partition ``k + 1`` released
5      first read granted                                        6
8      first record on ``ls_data`` of partition ``k + 1``        9
=====  ========================================================  =======

The last column is for an end run of CTU row 0, which waits one more
cycle for the registered row-0 check. Cycles 0 to 2 are the partition's,
by construction, when nothing waits ahead of the commit or its run. Cycles
3 to 8 follow from the RTL. Cycle 0 is the cycle after the handshake at
the core's commit port, because the partition registers the commit first.
Counted from that handshake, as the specification counts, the first read
is granted after 6 cycles, or 7 for row 0.

At lag 2 the first fetch released is the above-right fetch of the run's own
column, and in a picture one CTU wide it is the line fetch of that column.
Both start at record 0, which an earlier run of the CTU has written or
which the end run writes first, in cycle 4. The per-record check therefore
does not hold the read in cycle 5, whatever the width of the last CU. The
later records of a line fetch follow the run.

``make check-line-handoff`` counts from the handshake at the commit port
to the first record of the last CU on ``ls_data`` of the partition below,
so its count is the table's ``ls_data`` cycle plus one (see Verification
plan). It measured 9 cycles for a 128x64 last CU at row 2, 10 for a row-0
end run with a 128x64 last CU in a picture one CTU wide, and 10 for a
128x128 last CU at row 2, whose run left the partition one cycle after
cycle 2. The row-0 end runs of 128-wide last CUs are measured in a case of
their own (``handoff``, run only by this check): a 128x128 last CU in a
picture one CTU wide, and 128x128 and 128x64 last CUs of the above-right
CTU at lag 2 in a picture three CTUs wide. Each measured 10 cycles; in each
the end run was taken at the partition three cycles after the handshake,
not one cycle later as the 128x128 run of row 2 was, so the record did
not reach ``ls_data`` at 11 as the RTL's count had allowed for.

NoC port
~~~~~~~~

The NoC port is an AXI4 master on ``noc_clk`` with ID 0 and 64-beat INCR
bursts of 8 bytes, one burst per CTU at ``base + (row * CTUs per row +
column) * 512``. Its core side and NoC side share two ``fakeregfile_128x64``
data buffers, a four-entry command FIFO (core to NoC) and a four-entry
response FIFO (NoC to core). The two small FIFOs are flip-flop FIFOs with
Gray-coded pointers through two-stage synchronizers. Each data buffer is two
64-word burst slots owned by the core side. A slot's words are all written
before the command or response that hands the slot over is pushed, so the
pointers of the small FIFOs order every access to the data buffers.

Writes. The core side takes compressed records from the partitions
round-robin by burst. Once it accepts the first record of a partition it
takes only that partition's records until ``cm_last``. Each burst fills a
free write slot and is handed to the NoC side only when all 64 words are
in. The NoC side issues AW, streams the slot and returns the slot number
with the write response. Only then is the slot freed, so a burst lost to a
NoC reset can be sent again from the same words.

Reads. The core side accepts a collocated read round-robin when a read slot
is free and hands it to the NoC side as a command. The NoC side issues AR
and writes the 64 beats into the slot, then returns a response. The core
side delivers the slot on that partition's ``col_data``, one record a cycle.
Slots are delivered in the order their reads were accepted, and only when
complete, so a partition never sees part of a burst.

Order. The core side sends commands in acceptance order, except that a
waiting write goes before a waiting read. The NoC side issues a read only
when no write is in flight, so a read is issued only after every earlier
write has its response. A write accepted after a read may be issued before
that read's data arrives. At most two reads and two writes are in flight.

Sizes and margins
-----------------

================================  ===========================================  ==================
Item                              Derivation                                   Value
================================  ===========================================  ==================
CTU columns in an 8K picture      7,680 / 128                                  60
CTU rows in an 8K picture         4,320 / 128, the last row 96 lines           34
Line store records                60 columns x 32 units                        1,920 of 2,048
Motion field                      32 x 32 units in four banks of 256           1,024
Commit write time of a CTU        1,024 units at four a cycle                  256 cycles
Core time per CTU                 45 cycles x 1,024 units                      46,080 cycles
NoC traffic per CTU               two 512-byte reads and one 512-byte write    1,536 bytes
NoC load of one cluster           1,536 x 2,040 CTUs x 60 pictures per second  188 MB/s
NoC port capacity                 8 bytes x 1.00 GHz                           8 GB/s (2.3% used)
Candidate latency                 pipeline table, four line-buffer reads       12 cycles (limit 12)
Line handoff                      handoff table, row 0, from the commit port   7 cycles (limit 10)
Core-edge pins of a partition     66 request, 650 response, 130 commit         846
================================  ===========================================  ==================

A burst of 512 bytes at a 512-byte aligned address never crosses a 4 KB
boundary.

Clocks, resets and test
-----------------------

============  ==================  =========================  ====================================================
Clock         Period              Uncertainty (setup, hold)  Domain
============  ==================  =========================  ====================================================
``core_clk``  714 ps (1.40 GHz)   25 ps, 8 ps                partitions, line store, scoreboard, crossbar,
                                                             core side of the NoC port
``noc_clk``   1,000 ps            30 ps, 8 ps                AXI4 master, NoC side of the NoC port
============  ==================  =========================  ====================================================

The clocks are asynchronous. In shift mode both clock ports run at 100 MHz
with ``scan_en`` and ``test_mode`` at 1.

Resets
~~~~~~

Each clock has its own asynchronous active-low reset, ``core_rst_n`` and
``noc_rst_n``. Each is synchronized into both clocks
(``u_core_reset_sync``, ``u_core_reset_sync_noc``, ``u_noc_reset_sync``,
``u_noc_reset_sync_core``), asserting at once and releasing on the second
edge. Their registers are ``sync_stage0`` and ``sync_stage1``. Every other
flip-flop is reset synchronously, because ASAP7 has no scan flip-flop with
an asynchronous reset. In test mode each synchronizer passes its reset pin
through. Both clocks must run while either reset is asserted.

The top registers the core reset once more next to each partition, and the
partition registers it again for its internal fan-out. Its port ready and
valid flops take the partition's reset pin directly. The core ports
therefore refuse transfers from the third rising ``core_clk`` edge after
``core_rst_n`` falls. A request or commit accepted at either of the two
edges before that is lost with the reset. The ports stay refused in the
first cycle after ``core_rst_n`` rises and open a few cycles later, once the
release has passed the synchronizer, the top's register and the partition's
own reset register. The AXI master's valid and ready outputs are low after
the first ``noc_clk`` edge that follows the fall of ``noc_rst_n``.

The two sides of the NoC port agree on a link state before either moves a
command or response. The core side leaves the link when it is reset, sees
the NoC reset or sees the acknowledge drop. It drops its request and clears
the read pointer of the response FIFO at once, and it clears the write
pointer of the command FIFO only when it sees the acknowledge low. A write
pointer cleared while the other side still pops crosses as a jump of
several bits, and the reader would then take old or never-written entries
for new commands. The core side raises the request again once the
acknowledge is low and its own reset has ended. The NoC side acknowledges
when it sees the request while the core reset is not asserted. When it
sees the request drop or the core reset, it drops its acknowledge, issues
nothing new and clears the read pointer of the command FIFO. It clears the
write pointer of the response FIFO once it sees the request low, and it
completes every burst it has already issued before it acknowledges a new
request. Either reset therefore clears both FIFOs, and neither side moves a
transfer until both sides are out of reset and every issued burst has
finished.

The NoC side sees ``core_rst_n`` through ``u_core_reset_sync_noc``, which
passes the fall at once, and the two stages of ``u_core_up_sync``. Its link
state leaves LINK_UP at the third rising ``noc_clk`` edge after the fall,
and a command taken in the cycle before that edge still raises
``m_axi_arvalid`` or ``m_axi_awvalid`` at it. A fall inside the first
stage's setup window can add one edge.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Ports
     - ``core_rst_n`` alone
     - ``noc_rst_n`` alone
     - Both
   * - ``enc{k}_*``
     - partitions reset, ports refuse as above
     - not affected
     - as core reset
   * - ``ls_*`` (internal)
     - ready and valid low, scoreboard reset
     - not affected
     - as core reset
   * - ``col_req_ready``, ``cm_ready`` (internal)
     - low until the link is up
     - low until the link is up
     - low until the link is up
   * - ``col_data_valid`` (internal)
     - low, pending reads dropped
     - a complete slot goes on being delivered
     - low
   * - ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``
     - a burst whose command the NoC side holds can still start up to the
       third rising ``noc_clk`` edge after the fall (the fourth if the fall
       meets the first edge's setup window), then bursts already issued
       complete and nothing new starts until the link is up
     - low during the reset, then every read and write without a response
       is issued again, writes first and each kind in its first order
     - low
   * - ``m_axi_rready``, ``m_axi_bready``
     - every beat and response taken, and discarded, until every issued
       burst has drained
     - low during the reset
     - low

After a core reset the configuration is back at its reset values, the
written flags are clear, the scoreboard shows the last row of an odd
picture, and the next ``CTU_START`` starts a picture of parity 0. The cores
must send ``PICTURE``, ``COL_BASE``, ``OUT_BASE``, ``LAG`` and ``SCALE``
again before it. Compressed records of a burst not yet sent, and collocated
records not yet delivered, are lost with the core reset. A core reset alone
leaves the NoC side draining, so ``col_req_ready`` and ``cm_ready`` stay low
as long as the NoC takes to finish those bursts.

After a NoC reset alone the core side reissues every collocated read and
compressed-motion write that has no response. A write that had landed is
then written a second time with the same data. ``noc_rst_n`` must be
asserted only together with the reset of the NoC port that the block
connects to, because AXI resets both ends of a link at once and a NoC that
kept its state would answer bursts that the master no longer tracks.

Each reset must be asserted for at least 16 ns with both clocks running,
which is 16 cycles of ``noc_clk`` and 22 of ``core_clk``. The longest reset
path inside one clock is three flip-flops (the synchronizer, the top's
register and the partition's register). The copy of ``core_rst_n`` that
steers the NoC side passes two synchronizer stages in ``noc_clk`` and two
more before the link state. The link handshake does not depend on the
length, because each side waits for the other's acknowledge.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

The scale-factor bank of each partition, which loads only on ``SCALE``
packets, runs on a gated clock. The gate is the kit's ICG cell behind the
``kitwe_clock_gate`` wrapper, with its test enable driven by ``scan_en`` so
that the bank shifts in scan mode. Other registers use load enables, which
synthesis does not turn into clock gates in this build.

Scan is full, and chains never mix clocks. Flip-flops are swapped for scan
flip-flops of the same threshold after the floorplan, and chains are
stitched by location after the first global placement. The first stages of
all two-stage synchronizers are left out of the chains. The scan flip-flop
has only an inverting output, so every chain inverts at each stage.

=========  ==============  ================  ===========================
Level      Chains          Clock             Flip-flops per chain
=========  ==============  ================  ===========================
Partition  8               core_clk          1,673
Top        3 (32 to 34)    core_clk          2,546
Top        1 (35)          noc_clk           393
=========  ==============  ================  ===========================

Flip-flop counts per chain are from the placement run "Two lanes against
one" and change with each synthesis.

Floorplan
---------

Each level's floorplan is derived from the data flow and the measured cell
area, and is recomputed at each synthesis. Figures below are from the
one-lane placement (run "Two lanes against one") and rest on typical-only
SRAM views, so they are estimates. Both levels have since been routed (runs
"Partition sign-off" and "Top route"), and the current outlines are given
below.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``266423c``, after both levels were routed to
GDS and signed off once. From then on an RTL change needs a reason from a
report, a review or a failing test, named in its commit message. The
outline was redesigned after the freeze so that the top is 1.95 times as
wide as it is tall (run "Outline twice as wide as tall"). The limits'
``die_area_um2`` goals of 23,300 um2 and 173,000 um2 hold the current
outlines:

==============  ==========  ==========  ===========
Level           Width       Height      Area
==============  ==========  ==========  ===========
``kitwe_part``  270.000 um  86.130 um   23,255 um2
``kitwe_mvx``   551.664 um  282.420 um  155,801 um2
==============  ==========  ==========  ===========

Partition outline
~~~~~~~~~~~~~~~~~

Since its redesign after the RTL freeze the outline is 319 rows (86.13 um)
high and 270.0 um (625 steps of 0.432 um) wide, 23,255 um2 against the
freeze goal of 23,300 um2. The 84 um motion-field banks stand on the inner
edge and end 2.13 um below the core edge, which is enough for the core-edge
pins over the banks to reach M4 and M6, and the lower and wider outline
lets the top be about twice as wide as it is tall.

Utilization is measured as the area of every standard cell (taps included,
fill excluded) plus the SRAM area, over the die area. The synthesized
netlist fills 58.5% of the outline (6,895 um2 of cells and 6,701 um2 of
SRAM), and the routed partition about 66%, inside the check's band of 61%
to 71%. At least 2% of the row area stays free in every region, which
``report_row_space`` prints at each stage.

The data flows from the core edge (north in R0) to the inner edge (south):

* The four ``fakeram_256x128`` motion-field banks stand upright in pairs at
  the two short ends, every one on the inner edge. The outer bank of each
  pair is flush with the west or east edge, and a 10 um gap without rows
  separates it from the inner bank so that the outer bank's pins can be
  reached. The west pair is mirrored (MY), so every bank's pin edge faces
  the middle.
* The two line-buffer SRAMs (``u_line_low``, ``u_line_high``) and the
  collocated window (``u_collocated``) stand upright on the inner edge at
  its middle. The ``ls_*`` pins lie in a 30 um gap between the first two.
  The clock pin is at the middle of a second 30 um gap, with the ``col_*``
  pins west of it and the ``cm_*``, reset and test pins east of it.
* Every macro has a 2 um keep-out. Taps are placed every 25 um, and row
  pieces under 14 um are dropped.

===================================  =====  =============  ==========  ========
Pin group                            Pins   Edge           Span        Pitch
===================================  =====  =============  ==========  ========
``req_*``, ``rsp_*``, ``cmt_*``      846    core (north)   268.0 um    0.317 um
``ls_*``                             302    inner (south)  28.0 um     0.093 um
``col_*``                            107    inner (south)  13.5 um     0.126 um
``cm_*``, reset, test                126    inner (south)  13.5 um     0.107 um
``core_clk``                         1      inner (south)  middle
===================================  =====  =============  ==========  ========

Each group is spread evenly over its span, so the pitch is the span over
the pin count. A span stops 1 um short of the corners and of the SRAMs
beside it, and 0.5 um short of the clock pin.

Consecutive pins alternate between M3 and M5. On the core edge the first half of
the lanes lies west of the commit port and the rest east of it, so with one
lane the commit port follows lane 0, each in bit order. The 648-bit response
leaves through the partition's own core edge, and only the narrow bank
traffic crosses into the band.

Top floorplan
~~~~~~~~~~~~~

The die is two partitions and a channel wide, 551.664 um, and two
partitions, their port-buffer rows and the middle band high, 282.42 um,
so it is 1.95 times as wide as it is tall (the cluster's slot asks for
about 2, and the floorplan check accepts 1.9 to 2.1).

* ``u_part0`` and ``u_part1`` sit on the north edge, west and east, in R0.
  ``u_part2`` and ``u_part3`` sit on the south edge, mirrored about the x
  axis (MX) so that their core pins face south.
* Between each die edge and its partitions lie four rows (1.08 um) for the
  port buffers and one empty row (0.27 um), because the rail of a row that
  touches a partition would cross into its abstract. Every ``enc{k}_``
  port has a ``BUFx2`` of the top's own, packed into these rows under its
  pin and fixed there, so each partition pin and its die pin are joined by
  two wires of under 2 um. The 846 buffers of a partition take 228 um of
  row length under its 270 um edge, so two rows would be full to 42% and
  four leave room for the taps and the packing. The rows are cut by
  ``cut_rows`` wherever they touch a partition, so they are made again at
  full width with their own taps. Along each partition, placement
  blockages fill the rows between the fixed buffers and taps, because a
  cell placed there hangs its nets across the partition, where the top has
  only M7.
* The channel between the two partitions of an edge is 11.664 um (27 steps
  of 0.432 um, under the 12 um limit). It has no rows and carries the
  ``core_clk`` trunk from its pin at the middle of the north edge.
* The cut arrays that join the partition's M5 straps to its outer rails
  are centred on the rails, which lie on the outline, so their metal stands
  up to 23 nm outside the partition on M3 to M5, where its abstract does not
  show it. The partition's abstract stage lists these pieces, and a top
  stage after the clock trim (``flow/kitwe_mvx/partition_edge.tcl``) makes
  them routing obstructions at each partition's place and routes again
  every net with a wire within 48 nm of one, so the top's router keeps its
  spacing to them. Without it one M5 wire ended 29 nm from such a piece
  where the deck asks for 40 nm (``runs/partition_edge.rst``).
* The middle band is 398 rows (107.46 um) high. The eight line-store banks
  stand upright in pairs, the two banks of a pair mirrored so that their
  pins face each other across a 16 um channel that holds the crossbar stage
  of both. Two pairs stand at the west end of the band, next to the NoC
  buffers, and two at the east end, the pairs of a group 4 um apart. The
  middle 300 um of the band holds no bank, so the crossbar's buses cross it
  on every layer, and only the nets to the NoC port pass a group of banks,
  on M6 and in the 11.7 um above and below it (run "Upright line-store
  banks at the ends of the band"). The banks are read through the kit's
  own view, and dense M5 straps (1.35 um pitch) cross each bank and join
  its M4 supply stripes to the M6 straps.
* A 30 um zone at the west end of the band holds the NoC port, with both
  ``fakeregfile_128x64`` upright and their pins toward the AXI pins.
* The AXI pins, ``noc_clk`` and ``noc_rst_n`` (276 pins) are spread over the
  west edge of the band on M4 and M6. The 74 test pins are on the east edge
  of the band.
* ``core_clk`` is on M7 at the middle of the north edge, over the channel,
  and ``core_rst_n`` is on M5 on the north edge 2 um east of it.

The outlines below were judged at placement and global route (runs "Outline
twice as wide as tall" and "Upright line-store banks at the ends of the
band"). The flat banks were built until the upright banks at the ends of the
band replaced them:

======================================================  ========================  ============================================
Band                                                    Global route              Setup after the route (flow, SS)
======================================================  ========================  ============================================
Upright banks, 130 um (aspect 1.66)                     passes                    -0.8 ps at sign-off, aspect 1.66 (before)
Upright banks, 107 um                                   passes                    -260 ps on partition to NoC-queue paths,
                                                                                  whose buses cross the upright banks slowly
Upright banks, 107 um, queues held by their partitions  fails (3,335 tracks of
                                                        overflow)
Flat banks, 107 um                                      passes                    -49 ps on the core-port outputs only, with
                                                                                  0 router markers; banks turned by 90 degrees
Upright banks at the ends of the band, 107 um           passes                    -13.7 ps on core inputs before the clock
                                                                                  trim and +15.7 ps after it, 0 router markers
======================================================  ========================  ============================================

The top reads two changed views. The partition's LEF is written with every
layer that it uses closed, and the obstructions of M3 and M5 are then
opened for 0.15 um along the edges that hold its pins
(``scripts/open_pin_windows.py``), because the closed layers covered the
pins and made a router marker at each one. The kit's register-file LEF
starts its M4 supply stripes 0.024 um from its signal pins, closer than the
end-of-line spacing of M4, so the flow reads a copy whose stripes start
where the macro's M4 obstruction does (``scripts/macro_lef.py``). The macro
has no layout, so the copy changes no shape in the GDS.

Partitions route signals on M2 to M6 and the top on M2 to M7. M1 carries
cell pins and rails, and M8 and M9 carry power only.

Clock tree
----------

The ``core_clk`` insertion delay must stay at or below 650 ps to every
flip-flop and SRAM clock pin through both levels. The core-port registers
of each partition are balanced to between 620 and 650 ps, close to the
cores' own 650 ps, because port registers clocked well before the cores
would change their outputs before the cores capture them. The other
boundary registers sit within 30 ps of the partition's mean arrival, and
the top's own registers and SRAMs are balanced to the partitions' mean
arrival. SRAM clock pins join the register tree at both levels: the tree is
built with them disconnected, and each is then driven by a copy of the
nearest leaf buffer, sized (and at the top moved up the tree where the
leaf is far) to meet the registers' mean.

The partition's tree reaches its port registers 260 to 270 ps after its
clock pin and its latest sink at about 280 ps (routed clock report,
``build/kitwe_part/reports/route.clock``). The top therefore aims each
partition pin at the middle of the interval that puts the port registers at
620 ps or later and every sink at 647 ps or earlier, about 363 ps, and its
own registers at the partitions' mean sink arrival, or lower where their
own latest sink would pass 647 ps. The 3 ps below the cap allow for the
estimates.

The top's tree is built in ``flow/kitwe_mvx/clock.tcl``:

* The register trees of both clocks are built by the tree builder from the
  pin, with the partition and SRAM clock pins held back.
* The partitions are fed through a buffered H from the middle of the band:
  a trunk buffer, an arm and a node buffer for each half, and one buffer in
  front of each partition pin. Repeaters every 70 um or so keep the branch
  made of cells like the register tree, so that both scale alike between
  corners.
* Chains of ``BUFx4`` stages delay the branches: shared stages at the root
  while both are short of their aims, then stages of each branch's own. The
  node and partition buffers, and a last register-branch stage, are then
  sized to close the rest.
* ``flow/kitwe_mvx/global_route.tcl`` repeats the balancing on the global
  routes, because the placement estimates priced the long clock wires about
  12% slower than the routes and not alike on the two branches. Before
  that, every register-tree buffer that feeds only leaves more than 30 ps
  after the leaves' mean takes the next faster threshold, for up to three
  rounds. A branch that hops across the band on long clock nets can route
  well after the rest, and the insertion cap would then hold the whole
  register tree early against the partitions.
* ``flow/kitwe_mvx/clock_trim.tcl`` balances the partition branches once
  more after detailed routing. The flat measurement of the routed top and
  the final partition (``scripts/flat_timing.tcl``, as ``make
  check-insertion`` runs it) gives each partition's core-port registers and
  latest sink, and each partition pin is delayed by the shift that centres
  its core-port registers in the 620 to 650 ps window without taking any
  sink past 647 ps. The buffer in front of the pin keeps its size, because
  a resized pin buffer changes the edge into the partition and moved the
  partition's own insertion by up to 12 ps more than the pin. Delay stages
  are added ahead of it instead, each sized among the RVT, LVT and SLVT
  buffers, since one RVT stage adds at least about 20 ps. Their nets, and
  the nets of any cell that legalizing moved, are then routed again, and
  the routed design is repaired once more. That repair aims the ``core_clk``
  scan inputs 60 ps tighter than their budget, because flat timing counts
  the top's ports from the mean of every register of both levels, about
  55 ps after the mean of the top's own registers. The same stage buffers
  any input port whose placement buffer an earlier repair merged into the
  logic behind it.
* The kit-update ECO has a clock stage of its own (``flow/eco/clock.tcl``).
  The update's wider wires make both trees slower, so it removes the trim's
  stage where a branch is early. A whole stage moves a branch by 15 to
  20 ps, and the core-port registers of one partition spread over about
  17 to 21 ps of the 30 ps window, so a stage alone can land a branch a few
  ps outside it. Once the branch is routed and extracted again, the pin
  buffer is chosen among its own size and one size on either side, in each
  threshold, whichever brings the pin closest to its aim. Here the pin's
  buffer may change, unlike in the frozen trim, because the choice is made
  on the extracted branch and then measured through both levels by ``make
  check-eco-targets``.
* The same stage gives a clock buffer of its own to each top register that
  still misses setup after the ECO's repair, sized to delay its clock by
  the miss and 3 ps more, where the register's own outgoing paths have that
  much slack (useful skew). In the ECO of the top of commit ``de69da4`` the
  scoreboard's parity and row bits, on an early leaf (about 534 ps), took
  data from line-store bank registers on a late one (about 647 ps); the
  update's ban of the SLVT launch flop and of the AOI33 xp33 gate on the
  path made it miss by 32.6 ps, which the repair could not close by
  sizing. Three registers were delayed by 18 to 41 ps. The hold repair that
  follows covers the paths into them.

``noc_clk`` enters at the west edge of the band next to the NoC port and has
a tree of its own.

Power grid
----------

=====  =================  ==========  ==========  =======================================
Layer  Use                Width       Pitch       Level
=====  =================  ==========  ==========  =======================================
M1     rails              0.018 um    0.54 um     both
M2     rails              0.018 um    0.54 um     both
M5     straps             0.12 um     2.7 um      partition
M5     straps             0.12 um     5.4 um      top
M5     straps             0.12 um     1.35 um     top, over the NoC buffers and line-store banks
M6     straps, pins       0.288 um    5.4 um      both (partition supply pins)
M6     one VSS strap      0.288 um    n/a         top, north port-buffer rows
M7     straps             0.544 um    10.8 um     top, in the band and the channels
M7     straps             0.544 um    1.35 um     top, over the partitions
M8     mesh               2.0 um      6.0 um      top
M9     mesh               2.0 um      6.0 um      top
=====  =================  ==========  ==========  =======================================

Pitches are those of one rail, and VDD and VSS alternate at half the pitch.
In the north port-buffer rows the M6 pattern's last VSS strap falls on the
partitions' edge, where the partitions' grid leaves a 32 nm sliver that takes
no cut, and the M8 and M9 mesh's last VSS strap ends 4.4 um below the die
edge. The grid script therefore draws one more M6 VSS strap across the whole
width of those rows, one spacing above their VDD strap, and joins it to the
rows' M5 VSS straps and to the M7 VSS straps over the rows with the same cut
arrays that the grid generator uses elsewhere (154 arrays). Without it the
rows reached VSS only along their rails, and sign-off read 9.6% of VSS drop
there.
The SRAM supply pins are horizontal M4 stripes joined to the M5 straps that
cross them. The top reaches each partition's M6 strap pins from M7 straps
1.35 um apart, because each partition draws about 87 mW through these cuts
and M7 carries none of the top's signals over a partition. In the band and
the channels the M7 straps stay 10.8 um apart to leave the top's signals
their M7 tracks. Each NoC buffer is crossed by M5 straps 1.35 um apart,
because only two core straps of each rail cross its 8.4 um width and their
few cuts to M6 gave the band's worst drop, and each line-store bank alike,
because it draws about 6 mW through the straps that cross its 16.7 um width. M8 and M9 carry power only, so
their straps are 2 um wide, the widest the layers allow. The M6 to M7 vias
are spaced 0.078 um and the M8 to M9 vias 0.114 um, because the default via
arrays break the kit's spacing rules.

The grid is fed at 16 um bumps on a 25 um by 50 um lattice, centred on the
die, with VDD and VSS alternating along rows and columns, so each rail has
a bump every 50 um. Each bump is modelled as the points where the M9 straps
of its rail under the pad cross M8. ``scripts/bump_sites.py`` computes
these points from the routed DEF and writes them as the sign-off
configuration's supply points, so they must be generated again whenever the
die or the M8 and M9 straps change.

The 3% static drop at SS is shared out as 0.6% inside a partition and 2.4%
from the bumps to the partition pins and the top's own cells, because the
two drops add. SRAM power alone is 186 mW (132 mW in the partitions, 54 mW
at the top). If the top misses its share, the bump pitch is tightened
before the grid is frozen, because the ECO may not change the grid. The
partition's M5 straps stand every 2.7 um, because each small SRAM draws
3 mW through the few straps that cross its 16.7 um width: at 5.4 um they
dropped 0.94% against the 0.6% share (design review case 21).

Timing constraints
------------------

Each level has a functional and a shift constraint file, in ps and fF.

=====================  ===========================================================
Item                   Setting
=====================  ===========================================================
Derates                0.95 early and 1.05 late on cells and nets
SRAM derates           0.90 early and 1.10 late, because the SRAM views are typical only
Drivers                ``BUFx4_ASAP7_75t_R`` on every input, clocks included
Loads                  4 fF on every output
Test pins              func: ``scan_en`` = 0, ``test_mode`` = 0, shift: both 1
=====================  ===========================================================

Port delays count from the mean clock arrival at the registers, so the
files are read again once the tree is built. Every minimum delay is 0,
except at the partition's core ports (see below).

=============================  ======  =========  =============  ========================================
Ports                          Mode    Clock      In / out (ps)  Reason
=============================  ======  =========  =============  ========================================
``enc*``, core side            func    core_clk   290 / 290      specification, the cores abut
``m_axi_*``                    func    noc_clk    500 / 500      specification
partition core side            func    core_clk   360 / 400      cores' 290 ps, derates at the top, its
                                                                 port buffer and die pin (about 41 ps
                                                                 at SS on outputs), see below
``ls_*``, ``col_*``, ``cm_*``  func    core_clk   400 / 400      shared boundary budget, see below
partition ``core_rst_n``       func    core_clk   150 in         registered by the top next to the pin
``scan_in``, ``scan_out``      func    own clock  50 / 50        wires inside only, shift mode times them
``scan_in``, ``scan_out``      shift   own clock  3,000 / 3,000  30% of the shift period
=============================  ======  =========  =============  ========================================

At the top, every core-port path has about 630 ps of clock latency on each
side, on branches that share only the root, so the 5% derates take about
40 ps more than they do on the partition's own tree. The partition therefore
keeps 40 ps in hand: its core-port minimum delays are -40 ps. Its core-port
inputs have 360 ps of input delay, 40 ps for the derates (design review case
20) and 30 ps for the top's port buffer and die pin in front of each input,
which flat timing of both levels missed by 0.8 ps at 330 ps.

The partition's core-port outputs have 400 ps of output delay, 110 ps more
than the cores ask for. The top's constraints count these outputs from the
mean arrival of the top's own registers, which the top's tree clocks about
55 ps before the partitions' port registers, and each output then passes the
top's port buffer and die pin (about 41 ps at SS). With 360 ps the routed
top missed setup on ``enc*_rsp_data`` by 20 ps in its own timing, while flat
timing of both levels passed them with 35 ps to spare (design review case 31).

The boundary between a partition and the top is registered on both sides,
so the 689 ps left after uncertainty are shared between the two registers.
The top gets 400 ps because its wire runs from a crossbar gap in the
band to the partition's inner edge, up to about 180 um. The partition keeps
289 ps for clock to output, its short wire and setup, because its port
registers sit next to their pins.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Exception
     - Level, mode
     - Reason
   * - false path to ``scan_out``
     - both, func
     - ``scan_out`` is don't-care in functional use.
   * - max delay 714 ps and hold false path from ``core_rst_n`` and
       ``noc_rst_n`` to the synchronizers' reset pins
     - top, func
     - The resets are asynchronous. They are bounded to the shorter period,
       and the synchronizer absorbs the release.
   * - ``core_rst_n`` and ``noc_rst_n`` held at 1
     - top, shift
     - The tester holds both resets released during the shift, because a
       reset would clear the chains.
   * - max delay 714 ps and hold false path from each clock to
       ``*sync_stage0*/D`` in the other clock
     - top, both
     - Gray pointers cross only into a first stage, and the bits of a
       pointer must land within one receiving cycle.
   * - max delay 714 ps and hold false path from the flip-flop FIFO entries
       to the other clock
     - top, both
     - An entry is read on the other clock only after its pointer has
       crossed, so its data must land no later than the pointer.

No clock groups are set, so every other path between the clocks stays
timed and shows as a violation if the RTL adds one.

The functional constraints hold ``scan_en`` and ``test_mode`` at 0 by case
analysis, so the flow's repairs see no slew on the nets that those pins
make constant, while sign-off's slew check covers every net. The first
repair round on the global routes of each level therefore repairs slew and
load once with both pins free. The top's repair on the global routes uses
no SLVT cell, because with every threshold open it took 34.56% of the top's
cells to SLVT, over the 32% limit; the repair after detailed routing still
may use them.

Protocol models
---------------

The line-store protocol was model-checked in Murphi before its RTL, in two
models under ``formal/``. ``line_store_messages.m`` holds the messages
between the four partitions, the crossbar and the scoreboard, without
cycle timing. ``crossbar_pipeline.m`` holds the crossbar and scoreboard
pipeline cycle by cycle. You run both with ``make model``, outside CI. It
needs the Rumur checker, compiles the generated C with ``-O2 -mcx16`` and
stops each check after five minutes. Each variant, its size and its
expected result are set on the command line of ``formal/run_model.sh``. A
variant that should pass must end without error, and a variant that should
fail passes only when the checker reports the expected error.

Message model
~~~~~~~~~~~~~

Each partition runs its rows in order. At each CTU start it issues the
fetches of the next CTU, the first row of a picture also fetches its own
first CTU, and during the last CTU of a row the partition prefetches the
first CTU of its next row in the same picture. The core commits each CTU's
bottom line as one or two runs, the last with ``end`` set, either after
waiting for its above line or at once (an intra CTU). Both choices are
explored. Fetches, runs and the scoreboard follow the rules of section Top.
Pictures 0 and 1 can be given fewer rows (``NROW0``, ``NROW1``) than the
later ones (``NROW``), and fewer columns (``NCOL0``, ``NCOL1``) than the
line store (``NCOL``), which is also the width of the later pictures. A
partition with no row in a picture goes straight on to the next picture in
which it has one.

The model checks:

* Ownership. A run writes a record only if it holds the line of the row
  above in the same picture, or for row 0 the last row of the latest
  earlier picture that covers the column.
* Data. Every record read by a fetch for row ``r`` holds row ``r - 1`` of
  the same picture.
* Order. A run of row ``r`` to column ``c`` is written only after the
  partition's fetch of row ``r - 1`` at column ``c`` has returned.
* Unexpected messages. An end run must find its column showing the row
  above, and a waiting fetch must never see its wait column past its row.
  Both are checked against a ghost copy of the row and picture that each
  column shows, because the parity alone cannot tell picture ``p`` from
  ``p + 2``.
* Deadlock. Every state but the final one has a move, and the final state
  holds in every column the last row of the latest picture that covers it.

=======  ==============================================================  ===================
Variant  Rule                                                            Expected result
=======  ==============================================================  ===================
0        separate run and fetch channels, run hold, row-0 rule, fetch    pass, data error
         released only on a row not marked last (built)                  with short pictures
1        one in-order channel per port                                   deadlock
2        as 0 without the row-0 rule                                     ownership error
3        as 0, runs held on any pending fetch of their column            deadlock
4        as 1 without the next-row prefetch                              pass
5        as 0, fetch also released on a row marked last                  data error
6        as 0, fetch also held while its port has a run queued           pass
7        as 0, a picture's first CTU start held while the partition      pass
         has a run queued
8        as 6, row 0 held for the other parity with the last-row flag,   ownership error
         and the last row's end run of a picture's last column marking
         every column to its right
=======  ==============================================================  ===================

The design variant passes at 1, 2, 3, 4 and 6 columns, lags 2 and 3, and
2, 5 and 6 rows, with two pictures and two records per column, and with
three pictures of 6 rows. Six rows is the smallest picture in which the
row-0 rule matters. The runs with short pictures are listed below, all
with 4 ports and 2 records. Except where stated, a partition queues at
most two runs, and messages_short_326_col4_runs3 allows three. Variant 0 is
the release rule alone, without either hold, and ``make model`` expects its
data errors so that each run keeps its counterexample. States and results are
from ``make model`` on this build. Each run took at most 4 s, except
messages_short_326_col4_runs3 (23 s).

=============================  =======  ==========  =======  ===  =====================  =======
Run                            Variant  Rows        Columns  Lag  Result                 States
=============================  =======  ==========  =======  ===  =====================  =======
messages_short                 0        1, 1, 2     3        2    pass                   680
messages_short_any_last        5        1, 1, 2     3        2    data error, expected   78
messages_short_queued_run      0        2, 1, 2     3        2    data error             2,160
messages_short_326             0        3, 2, 6     3        2    data error             45,880
messages_short_326_col4_runs3  0        3, 2, 6     4        2    data error             308,617
messages_fetch_hold            6        2, 1, 2     3        2    pass                   4,220
messages_fetch_hold_326        6        3, 2, 6     3        2    pass                   126,379
messages_fetch_hold_326_col1   6        3, 2, 6     1        2    pass                   7,262
messages_fetch_hold_326_col2   6        3, 2, 6     2        2    pass                   35,498
messages_fetch_hold_326_lag3   6        3, 2, 6     3        3    pass                   89,051
messages_fetch_hold_3266       6        3, 2, 6, 6  3        2    pass                   191,251
messages_start_hold            7        2, 1, 2     3        2    pass                   3,661
messages_start_hold_326        7        3, 2, 6     3        2    pass                   109,058
messages_start_hold_326_col1   7        3, 2, 6     1        2    pass                   3,752
messages_start_hold_326_col2   7        3, 2, 6     2        2    pass                   28,298
messages_start_hold_326_lag3   7        3, 2, 6     3        3    pass                   84,930
messages_start_hold_3266       7        3, 2, 6, 6  3        2    pass                   169,808
=============================  =======  ==========  =======  ===  =====================  =======

The width runs also have 4 ports and 2 records, and give the rows and the
columns of each picture. Their results and states are from the same
``make model``, on the RTL's rule without the marking of columns.

=============================  =======  ==========  ==========  ===  =====================  =======
Run                            Variant  Rows        Columns     Lag  Result                 States
=============================  =======  ==========  ==========  ===  =====================  =======
messages_widths                6        2, 1, 2     3, 1, 3     2    pass                   5,237
messages_widths_marked         8        2, 1, 2     3, 1, 3     2    ownership error        1,757
messages_widths_col4           6        2, 1, 2     4, 2, 4     2    pass                   11,575
messages_widths_lag3           6        2, 1, 2     4, 1, 4     3    pass                   9,937
messages_widths_narrow_first   6        1, 2, 2     1, 3, 3     2    pass                   3,909
messages_widths_326            6        3, 2, 6     3, 1, 3     2    pass                   150,847
messages_widths_3266           6        3, 2, 6, 6  3, 1, 3, 3  2    pass                   215,719
=============================  =======  ==========  ==========  ===  =====================  =======

Pipeline model
~~~~~~~~~~~~~~

The pipeline model steps ``core_clk`` one cycle per rule. Port 0 writes
row 0, port 1 reads row 0 and writes row 1, and port 2 reads row 1 and
writes row 2. It has the partition's output registers, the top's input
registers, the registered scoreboard compare, one grant per bank per cycle,
one run per bank granted only to an idle write engine, in-order fetches per
port and a one-register return path. A fetch is granted beside a run of its
column only when the run has written every record of the fetch that it
covers. It checks
data, ownership, return order, deadlock, the final line contents and the
handoff, which counts the cycles from an end run's grant to the grant of a
fetch that was waiting for it. Where the table gives a failing bound, a run
with that bound fails, so the passing bound is tight. The results below
are from ``make model`` on this build.

=====================  =====  =======  =====  =======  ===  =====  =====================
Run                    Ports  Columns  Banks  Records  Lag  Bound  Result
=====================  =====  =======  =====  =======  ===  =====  =====================
pipeline               3      3        2      4        2    8      pass (7 fails)
pipeline_banks3        3      3        3      4        2    3      pass (2 fails)
pipeline_record2       3      3        2      2        2    3      pass (2 fails)
pipeline_lag3          3      3        3      4        3    1      pass
pipeline_col1          2      1        1      4        2    4      pass (3 fails)
read passes run        3      3        2      4        2    7      data error, expected
=====================  =====  =======  =====  =======  ===  =====  =====================

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

The in-order port deadlocks. A partition that prefetches the first CTU of
its next row during the last CTU of row ``r`` waits for row ``r + 3``,
while its runs of row ``r`` queue behind that fetch. The four ports then
wait in a ring. The model found this at 3 columns and lag 2 and at 6
columns and lag 3, and the in-order port passes without the next-row
prefetch. No width is known at which it is safe, so runs and fetches travel
on separate channels.

The run hold must be keyed to the run's own above line, the fetch of row
``r - 1`` at column ``c``. A hold on any pending fetch of column ``c``
deadlocks pictures one or two CTUs wide.

Without the row-0 rule, core 0 writes row 0 of the next picture over row
4's line before core 1 has fetched it for row 5.

A narrower picture between two wider ones needs the row-0 rule without the
parity. Variant 8 holds row 0 for the other parity and marks the columns
right of a picture as done by its last row. With pictures of 2, 1 and 2
rows and of 3, 1 and 3 columns, the end run of the narrow picture's only
CTU marks columns 1 and 2 while row 1 of picture 0 has not yet reached
them. Row 0 of picture 2 then finds its rule met there and overwrites row
0 of picture 0 before row 1 has fetched it. The built rule, the last-row
flag of either parity with no marking, passes every width run in the table
below.

A partition can skip pictures with fewer CTU rows than cores and then
start a picture of the same parity as a column's stale state. In the
smallest case, pictures of 1, 1 and 2 rows, core 1 has no row until
picture 2. Its first fetch (row 0, parity 0) meets wait column 1 showing
row 0 of picture 0, which is a last row, and variant 5 releases it and
returns picture 0's line. The testbench found the same at full size. The
built rule releases a fetch only on a row not marked last, and it passes
this case.

The built rule is not enough when the partition's own runs of its last
row are still queued. With pictures of 2, 1 and 2 rows, core 1 commits row
1 of picture 0, and its runs to columns 1 and 2 are still queued when it
skips picture 1 and starts picture 2 at row 1. Its fetch of row 0 at
column 0 meets column 1 showing row 0 of picture 0, which is not a last
row, and the fetch is released. Column 0 already holds row 1 of picture 0,
so the data check fails. The pictures of 3, 2 and 6 rows fail the same way
with core 2. The message model has no timing, so in the RTL this case is
excluded only if the partition's own run always reaches its bank before
the first fetch of its next picture is released, and nothing in the
protocol orders them. The run is not held by a row-0 check, but a
different column in the same bank (``c + 8``) can keep the bank's run slot
busy for a whole run, which a picture at least 9 CTUs wide at a large lag
allows. Either of two holds closes the case in the model. Variant 6 holds
a fetch while its port has any run queued, which the line store can do on
its own but which ties every fetch to the port's own runs. Variant 7 holds
the first ``CTU_START`` of a partition in a picture until the line store
has accepted every run of that partition, which costs time only at a
picture start but needs a run-idle signal to the partition. The RTL takes
both, together with the last-row check. The line store holds a fetch's
release while its port's run queue is not empty, and the partition counts
a commit as done only once its runs have left for the crossbar, so every
configuration packet, ``CTU_START`` included, follows the partition's own
runs. All twelve testbench runs pass with both holds.

The scoreboard can show a row whose records are not all written yet,
because an end run advances it when granted while the expansion pauses for
reads. The early grant must therefore check every record of a fetch against
the run in progress, not only the first.

In a picture one CTU wide, and at lag 2 in a wider one, the first fetch
that an end run releases reads the run's own column from record 0. The RTL
checks each record at its own read, so that read is not held, whatever the
width of the last CU, and the testbench measured the case in a picture one
CTU wide (see Line handoff). Without contention the RTL grants the first
read 1 cycle after the end run enters its bank slot. pipeline_lag3 proves
that bound at its size. The other pipeline runs prove 3, 4 and 8 cycles,
which include the other ports' reads and the model's hold of a whole fetch
until the run has written it. The handoff grows when the port's own
previous fetch is still reading or another port's read takes the bank, by
up to 32 cycles at full size, so the 10-cycle limit holds only without
contention, as the specification states.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has no timing and no round-robin, so it covers every
order but no latency. A fetch reads and returns in one step. Lines have two
records, runs are one or two per CTU, and a zero-count end run is not
modelled. At most four pictures run, and only pictures 0 and 1 can be
short or narrower than the line store. A partition queues at most two runs,
so a stale column can be met only within two columns of the end of its
last row. The built rule passes pictures of 3, 2 and 6 rows at 4 columns
for that reason alone, and fails them when three runs can be queued. The
lag is fixed for a whole run. The left column, the corner register, the
collocated path, resets and configuration packets are outside the model.
The model issues the next-row prefetch at the CTU start, where the RTL
holds it until the end-of-CTU commit (see Fetch engine).

The pipeline model has one row per port, no next-row prefetch and no
picture change, so the row-0 rule is met at reset only. It has three ports,
because four ports at four records did not finish within the limit. Banks
are shared by columns ``c`` and ``c + NBANK`` rather than ``c + 8``. Reads
take the bank ahead of the write engine, where the RTL alternates the two.
The model checks a fetch's records against the run once, at its first
grant, where the RTL checks each record at its own read.
The commit engine (cycles 0 to 2) is not modelled, and the registered ready
of the boundary is simplified to a stage that frees in the same cycle.
Bounds are proven only at the sizes in the table.

Counterexamples as testbench scenarios
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample is kept in ``build/model/NAME.log``. The design must
pass each scenario below. None of them is a run of the testbench yet, so
they are listed as uncovered under Verification plan.

* In-order port deadlock. A picture 384 samples wide and 768 high (3 by 6
  CTUs), lag 2. Core 0 commits row 0 with intra CUs at full rate and sends
  its ``CTU_START`` for CTU 2 at once, while cores 1 to 3 start together.
  Row 0's runs to column 2 must be accepted while core 0's prefetch for row
  4 waits, and all six rows must finish. The same at 768 samples and lag 3.
* Run hold on the wrong fetch. A picture 256 samples wide with 6 CTU rows,
  lag 2. Core 1 commits the last CTU of row 1 with intra CUs while its
  prefetch for row 5 still waits. The run of row 1 to column 1 must leave,
  and row 2 must proceed.
* Row-0 rule. A picture 384 samples wide with 6 CTU rows, two pictures,
  lag 2. Core 1 delays its ``CTU_START`` for row 5 while core 0 finishes
  row 4 and starts the next picture at row 0 with intra CUs. Core 0's row-0
  runs must wait until row 5 has committed each column, and row 5's above
  candidates must come from row 4 of the first picture.
* Read beside a run in progress. A picture 128 samples wide, with the last
  CU of one CTU 128 wide and of the next 8 wide. Every above candidate of
  the row below must match the motion that the row above committed.
* Handoff under contention. Two partitions read the same bank at the moment
  of a handoff. The figure is reported and not compared with the
  uncontended limit.
* Stale last row. Pictures of 1, 1 and 2 CTU rows, 384 samples wide, lag
  2. Core 1 starts with the third picture and sends its first
  ``CTU_START`` at once. Its above line must wait for row 0 of that
  picture and never be released by row 0 of the first picture. The
  testbench pictures case meets the same hazard with pictures of 3, 2
  and 6 rows, but not this smallest case.
* Own run still queued. Pictures of 2, 1 and 2 CTU rows, 1,152 samples
  (9 CTUs) wide, lag 8. Core 0's row-0 run of the second picture to column
  0 (a 128-wide last CU) is accepted just before core 1's end run of row 1
  to column 8 asks for the same bank. Core 1 commits that row with intra
  CUs and starts the third picture at once. Its first above-right fetch
  (column 1, wait column 8) must return row 0 of the third picture. The
  design is expected to fail this unless variant 6 or 7 is built or the
  timing is shown to exclude it.

Verification plan
-----------------

The specification and the Python reference model in ``model/`` come before
the RTL. The self-checking testbench ``kitwe_mvx_tb`` is written from the
Kitwe-MVX interface and this page and never looks inside ``dut``. The
partition has no bench of its own and is tested where it stands
(``dut.u_part0``).

Reference model
~~~~~~~~~~~~~~~

``kitwe_model.py`` builds every candidate set by section "Candidate lists"
and packs every word as the interface gives it. ``gen_cases.py`` writes the
testbench vectors under ``tests/cases/`` and replays them through a fresh
model.

``bank_hash.py`` enumerates the 6,897 CU shapes and positions that QT, BT
and TT splits of a 128x128 CTU reach and scores all 65,536 hashes of the
package's form. The busiest bank is the largest number of in-CTU neighbor
reads that one CU puts on one bank.

================  ===============================  ============  =====  ===========  ===========================
Hash              Masks (x0 by x, x0 by y,         Mean busiest  Worst  3 on a bank  Reads per bank (0 1 2 3)
                  y0 by x, y0 by y)
================  ===============================  ============  =====  ===========  ===========================
plain {y0, x0}    00000 00000 00000 00000          2.713         3      84.9%        4859 7470 7470 10775
``kitwe_pkg``     11010 00010 00010 11100          1.872         3      3.7%         7669 7643 7648 7614
================  ===============================  ============  =====  ===========  ===========================

The package's masks are the best found, tied only with the same masks with
x and y swapped.

``throughput.py`` replays the workload case and an edge-heavy mix through a
cycle model of one partition at ``LANES`` = 1. It assumes a request every
four cycles at most, two requests queued, one read per memory per cycle, no
second read of a CU already read, C1 only when needed, and commits that
write four units a cycle after the reads of earlier requests. With seed 20
it gives 4.11 cycles per list for the workload and 4.07 for the edge-heavy
mix, and 4.00 with the commit writes left out. The estimate sits above 4.0
because the lane is held to its four-cycle spacing after every commit
drains it. The RTL lane can take requests closer together, which is why the
testbench measures less.

Testbench
~~~~~~~~~

``core_clk`` runs at 0.714 ns and ``noc_clk`` at 1.000 ns from a phase taken
from the seed, so the edges of the two clocks move against each other
through every run. Every reset lasts 16 ns, except those of the
``idle_core_reset`` test. ``noc_rst_n`` always resets the NoC memory model
with it. A reset in the middle of a run falls between 10% and 80% of a
``core_clk`` cycle and at least 30 ps from a rising ``noc_clk`` edge.

The ``idle_core_reset`` test places its core resets instead, because a
reset that reaches the core side of the NoC port well before the NoC side
sees it is the hazard under test. It reruns its case after each of 24 core
resets of the idle block, with every burst answered. The fall is swept over
the ``noc_clk`` period in 40 ps steps from 25 ps after a rising edge, lies
30, 90, 150 or 400 ps before a rising ``core_clk`` edge, and is held 16 to
28 ns.

A run can name more tests with ``+then``. Each of them loads its own case
and starts from both resets once the test before it has passed.

Each core is driven from its op file. Requests go to their lane at once and
in order, a commit or configuration packet is presented only when every
earlier op of the core has been accepted, and a valid is held with its data
until the transfer. With ``+stall`` every request and commit waits a random
number of cycles, every ``rsp_ready`` is high on 65% of cycles, and the NoC
model stalls each of its five channels at random.

The testbench checks:

* every candidate set against the next expected set of its core and lane,
  printing the first six mismatches field by field
* a set without a request, a set that changes or drops before
  ``rsp_ready``, and an unknown ready or valid
* refusal in reset: ``req_ready``, ``cmt_ready`` and ``rsp_valid`` low from
  the third ``core_clk`` edge after ``core_rst_n`` falls, the AXI valids and
  readies low from the second ``noc_clk`` edge after ``noc_rst_n`` falls,
  and both again at the first edge after the reset rises
* every AXI burst against the interface (ID, length, size, INCR, 512-byte
  alignment, strobes, ``wlast``) and every valid held with stable payload
* the final memory image against the model's
* round-robin service of the collocated reads: once a core's read is
  waiting, no other core is served twice before it
* writes after a NoC reset: a write answered before the reset is never
  issued again, and the unanswered ones return in their first order ahead
  of any read
* release from a core reset: no core port opens in the first five
  ``core_clk`` edges after ``core_rst_n`` rises, the two synchronizer stages
  and the three registers between the pin and the ready
* completion of every op, with a watchdog of 5,000 ``core_clk`` cycles
  without a transfer and a time limit
* the ready hold after a configuration packet: every ready of the core is
  low from the second cycle after the packet's transfer for as long as the
  commits accepted ahead of it cannot have written. That time counts one
  cycle a quad inside the picture, commits one after another and none
  before its own transfer, and leaves out the last two cycles.
* the list rate of the unstalled ``workload`` run: ``cycles_per_list`` at
  most 4.0
* a configuration packet inside a CTU, in ``row_end_packet``: it must be
  applied within 4,000 cycles of its transfer
* the order of a collocated read after a write of the same block, in
  ``picture_chain``: once the end-of-CTU commit of a CTU is accepted, no read
  of its block may reach the AXI port before the write of that block has its
  response
* nothing new after a core reset of an idle block, in ``idle_core_reset``:
  no ``m_axi_arvalid`` or ``m_axi_awvalid`` from the fall of ``core_rst_n``
  until a core has a ``CTU_START`` accepted again
* the zero set: every set of a request that breaks the rule of the request
  word, whose CU leaves the CTU or the picture or has an illegal shape, is
  all zero. The bench judges this from the configuration and requests that
  it saw at the ports, not from the model, and the ``edges`` case must
  answer at least one such request.
* the latency limit in the ``latency`` run: every uncontended request has
  its set within 12 cycles, at least one uncontended request at unit (0, 0)
  of a CTU with a left column and an above line is measured, and a stream
  of such requests back to back gives at most 4.0 cycles per set
* the picture change of the ``latency`` run: a picture must end while
  another core still holds the last row of a wider picture of the other
  parity, or the case no longer sets up that change

Case files that cannot be read or do not fit the build fail the run before
it starts.

Figures
~~~~~~~

``FIGURE cycles_per_list`` skips the first 10% of each lane's sets, takes
the mean interval between later sets, and leaves out an interval that ends
in a set whose request was waiting when an end-of-CTU commit of the row
above was accepted, because the wavefront sets that interval.

``FIGURE candidate_latency_cycles`` is the largest number of cycles from a
request's acceptance to its set's ``rsp_valid`` over the uncontended
requests of the ``latency`` run. A request is uncontended when nothing else
of its core is outstanding or transferred meanwhile and its core has been
quiet long enough before it. The run includes requests at unit (0, 0) of
CTU (1, 1), whose four line-buffer reads make them the slowest.

In the ``latency`` run, ``FIGURE cycles_per_list`` is the interval between
sets of the slowest stream of unit (0, 0) requests back to back, with
``rsp_ready`` held high. A stream is a run of at least 16 such requests, each
accepted within 16 cycles of the one before, and its first four sets are
left out while the lane fills.

``FIGURE line_handoff_cycles`` is printed only by a build with
``LINE_STORE_PROBE``, which taps the line-store ports of the partitions. It
is the largest number of cycles from the handshake of an end-of-CTU commit
at the core port to the first record of its last CU on ``ls_data`` of the
partition below, over the commits that a fetch of that partition waits on
while no other partition moves a run, fetch or record. A commit whose
released fetches do not read its last CU's record is reported and not
counted.

``FIGURE line_handoff_port_cycles`` uses only ports. It is the largest
number of cycles from the acceptance of an end-of-CTU commit to the set of
a waiting request in the row below whose B0 is the above-right record. It
therefore contains the 32-record fetch of the neighboring column, the
return path and the request pipeline as well as the crossbar handoff. The
same interval less the request's uncontended latency is printed for
information.

Runs and results
~~~~~~~~~~~~~~~~

The sign-off command runs the testbench once for each entry below. Every
run ends with ``BENCH PASS`` on the RTL of this build.

==================================================  =========  ===============================================================  ========
Plusargs                                            Case       Drives and checks                                                Review
==================================================  =========  ===============================================================  ========
``+test=workload``                                  workload   every lane busy, no stalls, ``cycles_per_list``, activity         1, 3
``+test=latency``                                   latency    isolated requests, handoffs after last CUs 8, 64, 128 wide,      2, 3, 16
                                                               an eight-column picture whose row 1 starts after row 0 ends,
                                                               unit (0, 0) requests with a left column and an above line,
                                                               alone and back to back, and a 384x128 picture between two of
                                                               1280x256 while core 1 holds the first one's last row
``+test=edges``                                     edges      requests on the CTU top and left edges, and every CU shape       1
                                                               around the right and bottom edges of a 200x40 picture
``+test=order``                                     order      requests after overlapping commits, CTU and row starts           4, 15
                                                               right after large end-of-CTU commits, then the
                                                               ``row_end_packet``, ``picture_chain`` and ``idle_core_reset``
                                                               tests on their own cases
``+test=pictures``                                  pictures   13 pictures of 1 to 6 CTU rows, fewer rows than cores, their     5, 6, 17
                                                               own bases, factors up to 4095 and lags
``+test=stalls +seed=3``                            workload   random back-pressure and gaps on every channel                   1
``+test=core_reset +seed=5``                        workload   ``core_rst_n`` alone mid-write and mid-read, rerun from the      6, 7
                                                               first cycle after the reset
``+test=noc_reset +case=pictures +stall +seed=7``   pictures   three ``noc_rst_n``, mid-read, mid-write and in a write burst    7, 8, 13
                                                               after three writes were answered, then four more, each while
                                                               both write buffers wait for their responses, with a response
                                                               between them, so that the older write sits in either buffer
``+test=both_resets +seed=11``                      order      both resets from a random start state, then in six successive    7
                                                               ``core_clk`` and three ``noc_clk`` cycles of a transfer
``+test=edges +stall +seed=13``                     edges      edge case under back-pressure                                    1
``+test=pictures +stall +seed=17``                  pictures   picture changes under back-pressure                              5, 6
``+test=core_reset +case=pictures +seed=19``        pictures   core reset, rerun starting a picture with temporal candidates    6, 7
==================================================  =========  ===============================================================  ========

The ``both_resets`` run also passes ``+verilator+rand+reset+2
+verilator+seed+11`` for the random start state, and the ``noc_reset`` run
passes ``+pair_resets=4`` for the number of resets with both write buffers
waiting. The ``order`` run also passes
``+then=row_end_packet,picture_chain,idle_core_reset``. The review column
names the case in the design review.

==============================  ==============================  ===============  ========  =======
Figure                          Run                             Measured         Limit     Status
==============================  ==============================  ===============  ========  =======
``cycles_per_list``             ``+test=workload``              3.281            4.0       met
``cycles_per_list``             ``+test=stalls +seed=3``        5.397            none      reported
``candidate_latency_cycles``    ``+test=latency``               12               12        met
``cycles_per_list``             ``+test=latency``, stream       4.000            4.0       met
``line_handoff_cycles``         ``+test=latency``, probed       10               10        met
``line_handoff_cycles``         ``+case=handoff``, probed       10               10        met
==============================  ==============================  ===============  ========  =======

The handoff limit counts from the last bottom-line record committed to the
first read of it granted. By the handoff table that read is granted 6
cycles after the handshake at the commit port, or 7 for an end run of CTU
row 0. The testbench cannot see the grant, so ``make check-line-handoff``
builds it with ``LINE_STORE_PROBE`` and counts from that handshake to the
first record of the last CU on ``ls_data`` of the partition below, which
adds the three cycles of the read. It runs the ``latency`` case and the
``handoff`` case, whose row-0 end runs have last CUs 128 samples wide.
Its worst case is 10 cycles, for a row-0 end run in a picture one CTU
wide, for the end run of a 128x128 last CU at row 2, whose run left the
partition one cycle late, and for the three row-0 end runs of the
``handoff`` case. The table's worst ``ls_data``
cycle is 9 because the table starts one cycle after the handshake.

Scripts of the project check what the sign-off command does not measure: a
scan shift through every chain, a four-state reset simulation in which no
control output is unknown, utilization, channel width, SLVT share,
insertion delay through both levels and flat timing across the hierarchy.

Not covered
~~~~~~~~~~~

* The seven model scenarios above are not runs of the testbench.
* The testbench's reset check on the NoC side allows one edge, and refusal
  at the first edge after ``noc_rst_n`` rises is checked only on the
  master's side, because the NoC model has nothing to present then.
* The uncontended-request rule judges contention at the ports of the
  request's own core only, and a handoff whose request has no uncontended
  twin subtracts the run's shortest latency, which overstates the handoff.
* The order in which sets of different lanes leave is not checked, because
  the interface leaves it free. With one lane there is none.
* The read bypass for a neighbor inside a CU already read is not built.
* The write-buffer lock and the write-response slot tags of the NoC port
  are exercised by no run with a response held back while the other buffer
  fills, so three mutants there survive.
* These mutants of the last mutant check change no port in any sequence
  that the interface allows, so no test can catch them:

  ==============================================  ==========================================================
  Mutant                                          Why no port shows it
  ==============================================  ==========================================================
  fetch-queue count bit 0 in ``ls_send``          The count never passes four, so the bit changes no
                                                  comparison with four.
  own line fetch of ``u_part0`` on a CTU start    Core 0 starts every picture at row 0, which has no
  that was not prefetched                         above line, and a core reset also restarts it at row 0.
  readout index bit 5 of ``u_part1`` when an      No readout runs then, because a commit starts only
  end-of-CTU commit has written                   after the readout, and the next readout starts at 0.
  write-buffer port of the NoC port when no       Only the register file's write data changes, while
  partition is picked                             its write enable is low.
  start terms of the fetch engine's idle in       The start cycle already holds ``settle``. In the cycle
  ``u_part2``                                     after, with nothing to fetch, a packet applies one
                                                  cycle early, which the interface leaves open.
  ``end_of_ctu`` in the commit's run condition    The last CU in coding order always reaches the CTU's
                                                  last unit row inside the picture, so it has a run.
  collocated record index bit 5 on hold           The 64 records of a read arrive in 64 cycles in a row,
                                                  and a core reset clears the index.
  lane output flag without the partition's        It differs only in the cycle after the reset pin
  internal reset                                  rises, when the lane's FIFO and builder are still reset.
  ==============================================  ==========================================================
