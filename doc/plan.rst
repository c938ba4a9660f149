Kitwe-MVX plan
==============

Kitwe-MVX is the motion-vector prediction exchange unit of one encoder
cluster. Four encoder cores encode the CTU rows of an 8K60 picture in a
wavefront, core ``k`` taking rows ``r`` with ``r mod 4 = k``. Each core owns
a partition (``kitwe_part``, placed four times as ``u_part0`` to
``u_part3``) that builds merge and AMVP candidate lists from the motion of
the CTU being encoded. The top (``kitwe_mvx``) holds the picture's bottom
motion line, which carries motion from one CTU row to the next, and an AXI4
port that reads collocated motion and writes compressed motion.

Ports and word formats are in the interface description. This page gives the
rules behind them.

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
``dir`` 1, reference 0 and the block vector in ``mv0``. A zero candidate of
the IBC list is an all-zero word (``dir`` 0). The AMVP predictors of an IBC
request are the block vectors of merge candidates 0 and 1.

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
