Kitwe-MVX interface
===================

Kitwe-MVX serves four encoder cores. Each core talks to its own partition
through three valid/ready channels: candidate requests, candidate sets and
CU commits. The top adds the AXI4 port to the NoC, the clocks, the resets and
the scan ports. This page gives every port, every word format and the outcome
wherever two transfers can meet on one record, bank or resource. It is the
reference for the testbench.

``L`` is ``LANES`` in ``rtl/kitwe_pkg.sv`` (1 in this build). All handshakes
are AXI-style: a transfer happens on a rising edge of its clock with both
``valid`` and ``ready`` high. Once ``valid`` is raised, the sender holds it
and the data until the transfer. Every port is synchronous to ``core_clk``
except the ``m_axi_*`` port, which is synchronous to ``noc_clk``.

Top ports
---------

Core ``k`` is 0 to 3 and lane ``l`` is 0 to ``L`` - 1. Bus bit ``l`` of a
per-lane valid or ready belongs to lane ``l``, and data bits
``[W*l + W-1 : W*l]`` of a bus of width ``W*L`` belong to lane ``l``.

=======================  ======  =========  ===========================================
Port                     Dir     Width      Use
=======================  ======  =========  ===========================================
``core_clk``             in      1          1.40 GHz clock of the partitions and the core side
``core_rst_n``           in      1          asynchronous active-low reset of ``core_clk``
``noc_clk``              in      1          1.00 GHz clock of the AXI4 port
``noc_rst_n``            in      1          asynchronous active-low reset of ``noc_clk``
``enc{k}_req_valid``     in      L          request word valid, per lane
``enc{k}_req_ready``     out     L          request word accepted
``enc{k}_req_data``      in      64 L       request or configuration word
``enc{k}_rsp_valid``     out     L          candidate set valid, per lane
``enc{k}_rsp_ready``     in      L          candidate set taken
``enc{k}_rsp_data``      out     648 L      candidate set
``enc{k}_cmt_valid``     in      1          CU commit valid
``enc{k}_cmt_ready``     out     1          CU commit accepted
``enc{k}_cmt_data``      in      128        CU record and control bits
``m_axi_*``              both    AXI4       master, 64-bit data, 40-bit address, 4-bit ID
``scan_en``              in      1          scan shift enable
``test_mode``            in      1          test mode, 1 in shift mode
``scan_in``              in      36         chain inputs
``scan_out``             out     36         chain outputs
=======================  ======  =========  ===========================================

The AXI4 signals are ``awid awaddr awlen awsize awburst awvalid awready wdata
wstrb wlast wvalid wready bid bresp bvalid bready arid araddr arlen arsize
arburst arvalid arready rid rdata rresp rlast rvalid rready``, each with the
prefix ``m_axi_``. IDs are 4 bits and always 0. Every burst is INCR, 64 beats
(``len`` = 63) of 8 bytes (``size`` = 3), with ``wstrb`` all ones, at an
address aligned to 512 bytes. Responses are matched by order, and ``bid``,
``bresp``, ``rid`` and ``rresp`` are not read: the NoC must answer every
transfer, and an error response is taken as done.

Scan chains 0 to 7 belong to ``u_part0``, 8 to 15 to ``u_part1``, 16 to 23 to
``u_part2`` and 24 to 31 to ``u_part3``. Chains 32 to 34 are the top's
``core_clk`` chains and chain 35 its ``noc_clk`` chain. In functional use
``scan_en`` and ``test_mode`` are held at 0 and ``scan_out`` is don't-care.

Resets
------

``core_rst_n`` and ``noc_rst_n`` are asynchronous and active low. What each
domain does in reset, alone and with the other, and the minimum length of
each reset are given in the Kitwe-MVX plan, section "Resets".

The core ports refuse transfers (``req_ready``, ``cmt_ready`` and
``rsp_valid`` low) from the third rising ``core_clk`` edge after
``core_rst_n`` falls, because the top registers the reset next to each
partition and the partition's ready and valid flops take it at the next
edge. A request or commit accepted at either of the two edges before that is
lost with the reset. The third edge is also the first at which the logic
behind the ports is in reset, so no port accepts a transfer while that logic
is in reset. The ports stay refused in the first cycle after ``core_rst_n``
rises. The first picture after a core reset must have parity 0.

Motion record
-------------

A motion record describes one 4x4 luma unit. It is 120 bits. Positions count
in 4x4 units inside their own CTU (0 to 31).

=========  =========  ==========================================================
Bits       Field      Meaning
=========  =========  ==========================================================
17:0       mv0x       list 0 motion vector, horizontal, two's complement, 1/16 sample
35:18      mv0y       list 0 motion vector, vertical
53:36      mv1x       list 1 motion vector, horizontal
71:54      mv1y       list 1 motion vector, vertical
75:72      ref0       list 0 reference index
79:76      ref1       list 1 reference index
81:80      dir        bit 0 uses list 0, bit 1 uses list 1, 0 for an intra CU
84:82      bcw        bi-prediction weight index
85         affine     the CU is affine-coded
86         ibc        the CU is IBC-coded, with its block vector in mv0 and dir 1
87         hpel       half-sample interpolation filter index
92:88      cu_x       left column of the owning CU
97:93      cu_y       top row of the owning CU
100:98     cu_w       log2 of the CU width in samples, minus 2
103:101    cu_h       log2 of the CU height in samples, minus 2
119:104    reserved   written as 0, returned as written
=========  =========  ==========================================================

A record whose ``dir`` is 0 and ``ibc`` is 0 is not available as a
candidate source.

Request word
------------

A request word with bit 63 clear asks for the candidate set of one CU in the
current CTU.

=========  =========  ==========================================================
Bits       Field      Meaning
=========  =========  ==========================================================
4:0        x          left column of the CU, 4x4 units inside the CTU
9:5        y          top row of the CU
12:10      w          log2 of the width in samples, minus 2 (0 to 5)
15:13      h          log2 of the height in samples, minus 2 (0 to 5)
16         ibc        build the IBC merge list instead of the regular one
17         amvp_list  reference list of the AMVP pair (0 or 1)
21:18      amvp_ref   reference index of the AMVP pair
62:22      reserved   0
63         config     0
=========  =========  ==========================================================

The CU must lie inside the CTU and inside the picture, with width and height
at least 4 and an area of at least 32 samples. A request that breaks this is
answered with a set whose 648 bits are all 0.

Configuration packets
---------------------

A request word with bit 63 set is a configuration packet. Bits 62:59 give its
type. It applies to every lane of the partition and to every request accepted
after it. It produces no candidate set.

=====  ==============  =============================================================
Type   Name            Payload
=====  ==============  =============================================================
0      ``PICTURE``     [15:0] picture width, [31:16] picture height, luma samples, multiples of 8
1      ``SCALE``       [12:0] signed scale factor (256 is 1.0), [16] list, [20:17] reference index
2      ``LAG``         [3:0] wavefront lag in CTUs, values below 2 taken as 2
3      ``COL_BASE``    [39:0] byte address of the collocated motion of CTU (0, 0), 512-byte aligned
4      ``OUT_BASE``    [39:0] byte address of the compressed motion written for CTU (0, 0)
5      ``CTU_START``   [5:0] CTU row, [11:6] CTU column, [12] picture parity, alternating from one picture to the next, counting pictures that the partition sits out, [13] first CTU of the partition in a picture
6-15   reserved        accepted and ignored
=====  ==============  =============================================================

``COL_BASE`` may change only before the partition's first ``CTU_START`` of a
picture.

A ``CTU_START`` ends the previous CTU of the partition and starts the one
given. A ``CTU_START`` with column 0 starts a CTU row and clears the history
table of every lane. A ``CTU_START`` with bit 13 set starts a picture for the partition: its row
is the partition's first row of that picture and its column is 0. The
parity alone does not mark a new picture, because a partition can sit out a
picture that has fewer CTU rows than there are cores. The last CTU row of the picture is
the row that holds line ``height - 4``. Scale factors, lag and base addresses
keep their values until changed. After reset they are 0, 2, 0 and 0, and the
picture size is 0 by 0 until a ``PICTURE`` packet is accepted.

A configuration packet is applied only when no request and no commit that
the partition accepted earlier is still in flight, including the history
and left-column updates of that commit and the compressed records of an
end-of-CTU commit, and no line or collocated fetch of the partition is
outstanding. ``req_ready`` of every lane and ``cmt_ready``
are low from the second cycle after the packet's transfer through the cycle
in which it is applied.
Because the ready outputs are registered, one more word can still be
accepted in the cycle right after the packet, and that word is ordered
after the packet. A commit accepted in the same cycle as the packet is
ordered after it too.

Candidate set
-------------

Each request gets one candidate set of 648 bits on the ``rsp`` channel of the
lane that accepted it. Sets on one lane leave in the order of their requests.
Sets on different lanes are independent.

=========  ==============================================================
Bits       Field
=========  ==============================================================
575:0      six merge candidates, candidate ``i`` in bits ``[96 i + 95 : 96 i]``
611:576    AMVP predictor 0: [17:0] mvx, [35:18] mvy
647:612    AMVP predictor 1
=========  ==============================================================

A merge candidate is 96 bits:

=========  =========  =======================================================
Bits       Field      Meaning
=========  =========  =======================================================
71:0       mv         mv0x, mv0y, mv1x, mv1y, as in the motion record
79:72      ref        ref0 in [75:72], ref1 in [79:76]
81:80      dir        list usage, 0 only in the IBC list's zero candidates
84:82      bcw        weight index (0 where the rules below give none)
85         hpel       half-sample filter index
88:86      source     0 zero, 1 spatial, 2 temporal, 3 history, 4 pairwise
95:89      reserved   0
=========  =========  =======================================================

Fields of a list that a candidate does not use are 0. The rules that build
the lists are given in the Kitwe-MVX plan, section "Candidate lists", and
the reference model ``model/kitwe_model.py`` carries them out.

Commit word
-----------

=========  =============  ===========================================================
Bits       Field          Meaning
=========  =============  ===========================================================
119:0      record         the CU's motion record, placed by cu_x, cu_y, cu_w and cu_h
120        end_of_ctu     the last CU of the CTU
121        history        append the record to the history table of every lane
127:122    reserved       0
=========  =============  ===========================================================

A commit writes the record to every 4x4 unit of the CU that lies inside the
picture. The core commits the CUs of a CTU in coding order and covers every
unit of the CTU inside the picture exactly once.

The CTU's 64 compressed records go to the address that ``OUT_BASE``, the
picture width and the CTU position give when its end-of-CTU commit is
accepted. A configuration packet that follows changes only later CTUs.

Partition ports
---------------

``kitwe_part`` has the core-side channels of one core without the ``enc{k}_``
prefix (``req_*``, ``rsp_*``, ``cmt_*``), and these ports toward the top.
Every one is registered on both sides.

=====================  ===  =====  =============================================
Port                   Dir  Width  Use
=====================  ===  =====  =============================================
``core_clk``           in   1      clock
``core_rst_n``         in   1      synchronous active-low reset from the top
``ls_wr_valid``        out  1      bottom-line run valid
``ls_wr_ready``        in   1      run accepted by the crossbar
``ls_wr_data``         out  147    bottom-line run
``ls_fetch_valid``     out  1      line fetch valid
``ls_fetch_ready``     in   1      fetch accepted by the crossbar
``ls_fetch_data``      out  30     line fetch
``ls_data_valid``      in   1      one fetched record
``ls_data``            in   120    fetched record
``col_req_valid``      out  1      collocated read valid
``col_req_ready``      in   1      collocated read accepted
``col_req_addr``       out  40     byte address of a CTU's 512 bytes
``col_data_valid``     in   1      one collocated record
``col_data``           in   64     compressed record
``cm_valid``           out  1      compressed record valid
``cm_ready``           in   1      compressed record accepted
``cm_data``            out  64     compressed record
``cm_addr``            out  40     byte address of the CTU's 512 bytes, held for all 64 records
``cm_last``            out  1      the 64th record of the CTU
``scan_en``            in   1      scan shift enable
``test_mode``          in   1      test mode
``scan_in``            in   8      chain inputs
``scan_out``           out  8      chain outputs
=====================  ===  =====  =============================================

Bottom-line run (``ls_wr_data``):

=========  ==========  ==============================================================
Bits       Field       Meaning
=========  ==========  ==============================================================
119:0      record      the record written to each unit of the run
124:120    x           first unit of the run inside the CTU column
130:125    count       units in the run, 0 to 32
136:131    column      CTU column
142:137    row         CTU row
143        parity      picture parity
144        end         end of the CTU: the column now shows this row
145        last        the row is the last CTU row of its picture
146        last_col    the column is the last CTU column of its picture
=========  ==========  ==============================================================

A run with ``end`` set and ``count`` 0 only advances the scoreboard. Bit 145
(``last``) is set on every run of the picture's last CTU row, which the
partition knows from the picture height, and bit 146 (``last_col``) on every
run of its last CTU column. The line store does not use bit 146. A run of
CTU row 0 waits until its column shows a last row of any picture, so after
a narrower picture a wider one waits, in the columns that the narrower one
never wrote, only for the last row of the picture that wrote them.

Line fetch (``ls_fetch_data``):

=========  ==========  ==============================================================
Bits       Field       Meaning
=========  ==========  ==============================================================
5:0        column      CTU column read
10:6       x           first unit read
16:11      count       units read, 1 to 32
22:17      wait_col    column that must show ``row``
28:23      row         row whose bottom line is read
29         parity      picture parity of ``row``
=========  ==========  ==============================================================

Fetched records return on ``ls_data`` in fetch order, one a cycle at most.
Without contention, in a picture more than one CTU wide, the first record
of a fetch that waits for an end run arrives on ``ls_data`` 6 cycles after
that run's transfer on ``ls_wr_*``, or 7 cycles for a run of CTU row 0.
The partition accepts every one, because it issues a fetch only with room
for all of its records.

Compressed record (``col_data``, ``cm_data``):

=========  =========  =======================================================
Bits       Field      Meaning
=========  =========  =======================================================
9:0        mv0x       list 0 horizontal, 6-bit mantissa and 4-bit exponent
19:10      mv0y       list 0 vertical
29:20      mv1x       list 1 horizontal
39:30      mv1y       list 1 vertical
43:40      ref0       list 0 reference index
47:44      ref1       list 1 reference index
49:48      dir        list usage, 0 if unavailable, intra or IBC
63:50      reserved   0
=========  =========  =======================================================

Record ``i`` (0 to 63) of a CTU covers the 16x16 block at column ``i mod 8``
and row ``i div 8``, and lies at byte ``8 i`` of the CTU's 512 bytes.
Every field is taken from the block's top-left unit as written, also those
of a list that ``dir`` does not use.
