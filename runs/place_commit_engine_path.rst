Commit engine path
==================

The RTL that marks the columns right of a picture's last one was placed with
unchanged flow settings. The partition grew by 641 cells and now misses its
placement target, while the top meets its own.

.. code-block:: text

   place core_clk setup wns -54.691467 tns -324.1 failing 25 endpoints 28479

======================================================================  ======  =========
Path group                                                              Worst   Endpoints
======================================================================  ======  =========
``u_commit.stage_bank`` to ``u_commit.packed_record``                   -54.7   20
``u_scale.row_q``, ``u_scale.constant_q`` to ``u_scale.product_q``      -3.6    2
``u_commit.scaled_shift`` to ``u_commit.rounded_value``                 -2.0    3
``u_line_store.g_bank[*].u_bank.slot_new`` to scoreboard ``parity``     -6.9    1 (top)
======================================================================  ======  =========

Cause
-----

``packed_record <= mf_read_data[stage_bank]`` in ``kitwe_commit_engine``
selects one of four 120-bit bank outputs with a two-bit register. The select
drives every bit of the mux, so 490 ps of the cycle go into its buffer tree
before the last gate:

.. code-block:: text

      2    1.4   38.7   80.4   80.4 ^ u_commit.stage_bank[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     21   19.2   86.5   80.5  205.8 ^ rebuffer1079/Y (BUFx3_ASAP7_75t_L)
     21   16.7  110.3   73.3  500.9 ^ rebuffer2549/Y (BUFx2_ASAP7_75t_L)
      1    4.7   79.9  111.0  681.2 ^ _054590_/Y (AO221x1_ASAP7_75t_R)
                                -54.7   slack (VIOLATED)

A one-hot select held in four registers (or one copy of the select per
quarter of the record) would take the tree off the path. The banks stand at
the two short ends of the partition, so the mux also gathers data over most of
its width.

==================  ================  ================
Figure              Before            After
==================  ================  ================
Partition core_clk  -3.2 ps, 2        -54.7 ps, 25
Top core_clk        +5.5 ps           -6.9 ps, 1
Top noc_clk         +161.5 ps         +214.8 ps
Partition cells     50,933            51,574
==================  ================  ================

The same run also moved the clock-crossing exceptions of the top from
"clock to pin" to "clock through pin to clock", so that they no longer cover
the scan path out of a FIFO entry or a synchronizer fed from its own domain.
