Channel size at first synthesis
===============================

The first synthesis of the whole channel (run ch-synth-first, channel RTL of commit c1d97cf with
K = 4) gave 42,642 cells, 5,549 of them registers, and 1,065,967 um2 with the six SRAMs. The plan
counts 27,000 cells and 0.50 mm2 of standard cells for a channel. Without the SRAMs the netlist holds
628,700 um2, and the scan swap adds about 14 um2 to each flop, so the placed cells come to about
0.71 mm2.

The registers are spread as follows (cells whose names carry their unit)::

    u_counters   2176 registers     68 counters of 32 bits (17K)
    u_pattern     380               u_pointer     377
    u_control     367               u_errors      273
    u_capture     258               u_recover     250

The other 37,000 cells are logic without a unit in their names. The largest operators in the
synthesis estimate are the sums of 9 to 15 rows that count transitions and errors per phase.

The next commit of the channel RTL (d0971b7, which shrinks the counter array) gave 37,664 cells, and
the commit placed last (af0d911) 37,708 cells with 5,687 registers. That is still 40% over the plan,
at K = 4. The floorplan therefore sizes the outline from the netlist rather than from the plan's
estimate (see channel_corridors.rst), and the outline grows with the design until the RTL is frozen.
K has not been changed.
