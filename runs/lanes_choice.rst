Lane count from the first synthesis
===================================

The first synthesis of the whole partition decides ``LANES``. Both
builds used the project's synthesis script at medium effort, RVT and LVT
slow-corner libraries, the functional SDC at 714 ps, and the RTL as it
stood after the first integration (the lane count is the only difference).

=====  =============  =========  ==============  ===================
LANES  Cells          Registers  Area (um2)      Worst slack (ps)
=====  =============  =========  ==============  ===================
2      86,744         22,311     19,847          -125
1      50,716         13,384     14,347          -85
=====  =============  =========  ==============  ===================

The plan budgets about 56,000 cells for a partition. One lane is 9% under
that and two lanes are 55% over it, mostly because each lane carries its own
fully pipelined list builder (about 20,000 cells) and its own gather and
response logic. ``LANES`` is therefore set to 1, which is inside the
accepted range of 1 to 3. Both areas include the 6,701 um2 of the seven
SRAMs.

One lane also changes the throughput picture. The reference model's
estimate (``model/throughput.py``) gives 4.09 cycles per list when a lane
takes a request every four cycles and 3.10 when it can take one every three
cycles, against 4.18 and 3.31 at two lanes, because a single lane no
longer shares the memories. The testbench's workload run on the RTL then
gave ``cycles_per_list`` 3.904 (run ``+test=workload``, RTL at this change).

The partition's core edge carries 1 request, 1 response and 1 commit
channel, 842 pins in all, instead of 1,560.
