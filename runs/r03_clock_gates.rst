=====================================================
Run 03: One Clock Gate per Unit (not taken)
=====================================================

1 Run
=====

The testbench's nine runs took 147 s together in the simulator, against an aim
of 40 s. A build with the clock gates' model replaced by a free clock ran three
times faster, so the gated clocks were the cost. The design had 402 gates:
20 a tile, 7 a bank, 44 in the engine. A version with one gate per unit
(122 in all) was built and measured against the same testbench.

2 Result
========

The figures are listed in the following table.

===========================  ===========  ================
Figure                       402 gates    122 gates
===========================  ===========  ================
Bench, nine runs             147 s        62 s
Synthesized cells            100,625      130,618
Registers                    25,658       25,658
===========================  ===========  ================

The kit has no flop with a load enable, so every bit that must hold while its
unit runs costs an inverter and an and-or-invert cell, about 2.3 cells a bit.
The edge timer's history ring and the sample window's near half alone added
18,400 cells.

3 Decision
==========

The change was not taken: 30% more cells for a faster simulation is the wrong
trade, and the fine gates are the area-efficient way to hold registers in this
kit. The runs were shortened instead (1.65 to 0.89 million cycles), and the
bench's time of about 80 s stays a listed miss against the 40 s aim.
