Trial synthesis at K = 2, 3 and 4
=================================

``make counts`` synthesized the first complete RTL at each term count with the
project's synthesis script (SS libraries, LVT and SLVT, registers kept as
written), from commit 06d1790. The table below holds that run's counts.
``cell_counts.csv``, which the same target writes, has since been renewed from
the released RTL (commit acbdb25), whose K = 4 netlist has 50,232 cells (the
sign-off counts 50,225, leaving out the seven SRAMs).

=====  ======  =========  ==============  ====
K      Cells   Registers  Area (um2)      SLVT
=====  ======  =========  ==============  ====
2      31,880  4,999      7,942.9         12.5%
3      40,898  6,141      9,901.0         13.8%
4      50,449  7,283      11,918.1        15.0%
=====  ======  =========  ==============  ====

The area includes the SRAMs (K + 3 of 702.2 um2 each). The plan sets K to the
count nearest 53,000 cells, which is K = 4, 2,551 cells short of it, against
12,102 at K = 3. K = 4 gives seven SRAMs, five in the south alignment row.

Synthesis's own timing estimate (wire-load from the technology LEF, ideal
clocks) puts the worst path at -90 ps at K = 4: from the active lag registers
of the commit, through the lag select, into the partial products of the
basis (``u_basis.g_term[0].part_q``). The lags are static between commits,
but the path is timed as any other, and placement repair closes it (see the
first placement).
