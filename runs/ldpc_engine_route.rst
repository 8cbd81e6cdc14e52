ldpc_engine routing
===================

These runs routed the engine from the clock tree of
``runs/ldpc_engine_cts.rst`` through ``make engine-final``: global route,
detailed route, fill, extraction and the GDS.

Memory
------

The first detailed route ran on eight threads and was killed 26 minutes in,
at 19.1 GB::

    Command terminated by signal 9
    Elapsed time: 26:09.63[h:]min:sec. ... Peak memory: 19125108KB.

On four threads it peaked at 17.5 GB and took 60 minutes, so the router's
memory hardly depends on the thread count here. ``ENGINE_ROUTE_THREADS``
sets four for the route stage. The peak is still over the 16 GB that a run
of ours should take on the shared machine, and the cause is not known yet.

Stacked SRAMs
-------------

Global routing found no overflow, with M3 the busiest layer at 42%::

    M3              665360        278747           41.89%             0 /  0 /  0
    M6              303275         17646            5.82%             0 /  0 /  0
    Total          2579696        620230           24.04%             0 /  0 /  0

Detailed routing ended with five M4 spacing violations, one at each joint
of two stacked SRAMs::

    violation type: Metal Spacing
        srcs: inst:u_post_0_lo.u_macro net:u_post_0_hi.rdata\[0\]
        bbox = (17.7760, 130.8960) - (17.8000, 130.9440) on Layer M4

``rd_out[0]`` sits 0.048 um above the bottom of its SRAM, and the way into
it runs along the lower SRAM's M4 obstruction. The SRAMs of a column now
stand 0.192 um apart (``stack_gap`` in ``macro_columns.tcl``).

M6 in the band
--------------

The floorplan check, run on the routed database, found 11 nets on M6 in
the top micron of the band. The SRAM grids' straps reach 1 um below the
SRAMs over part of the width, and the obstructions had been built as full
width slabs between straps, which left those slabs open beside them.
``blockages.tcl`` now cuts the band into slabs at every strap edge and
blocks each slab around the straps that cross it. The check tests every M6
track of the band and every routed net.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - GR overflow
     - DRC
     - area (um2)
   * - eight threads
     - 
     - 
     - 0
     - killed
     - 
   * - four threads
     - +24.8
     - +4.2
     - 0
     - 5
     - 15,848 (55.5%)
   * - SRAMs 0.192 um apart, band slabs
     - +10.0
     - +2.3
     - 0
     - 0
     - 15,938 (55.8%)
   * - grid of ``runs/ldpc_engine_grid.rst``, scan ports false outside shift
     - -53.7
     - +2.5
     - 0
     - 0
     - 15,928 (55.7%)

The second run routed clean in the same 60 minutes and at the same 18.2 GB
peak, and the floorplan check passed on it (no net on M6 in the band).
Timing is the flow's final report on the extracted database with both
corners loaded.

``signoff run --only timing,placement,macros,grid,antenna`` on the second
run failed two checks::

    fail setup/func/SS: -0.000655 ns (at least 0), scan_in[26] to u_decoder.posterior_q[4]$_DFF_P_/SI
    fail port_skew/func/SS/core_clk: 0.062598 ns (at most 0.04705), u_decoder.posterior_q[40]$_DFF_P_/CLK at 0.3588, mean 0.2962; 4 of 389 port registers over

Both come from the scan ports in the functional and BIST modes, where
``scan_en`` is held low and no scan data can reach a register. The first
and last flop of a chain lie anywhere along its serpentine, so they count
as port registers far from the mean clock arrival. The func and mbist SDCs
now declare the scan ports false paths, with that reason, and the flow
repairs setup with a 10 ps margin. Placement, grid, macros, parasitics,
electrical, corners, sdc, constrained and exceptions passed.

Third run
---------

The third run carried the new grid (core M6 over the SRAMs, M5 at 2.7 um),
BUFx4f SRAM clock buffers and the scan port false paths. It routed clean,
but the router peaked at 20.0 GB, and setup at the final report fell from
+10.4 ps after global routing to -53.7 ps (TNS -559 ps). ``signoff run
--only timing,placement,macros,grid`` then read::

    fail setup/func/SS: -0.053744 ns (at least 0), bist_mode$_DFFE_PN_/QN to u_post_0_hi.u_macro/wd_in[37]; 32 of 12298 endpoints miss
    fail slew/func/SS: 49 pins over; worst _53308_/A 0.3438 ns (at most 0.32)
    fail slew/func/TT: 63.965 ps (at most 60), u_canceller.bin[27]$_SDFF_PP0_/CLK; 1 of 5649 pins over

Port skew now passes. The failing path is the BIST select ``bist_mode``,
one flop whose buffer tree reaches the multiplexer of every SRAM input
(eight buffers and one AO21 to ``wd_in[37]`` at the north end of the P0
column). It was the worst path at placement in earlier runs too. The 49
slow pins and the one clock pin over 60 ps were not there on the second
run. Neither the denser M5 nor the smaller SRAM clock buffer has been
separated as their cause, and the flow repairs no slew after detailed
routing. The floorplan check passed on this database (55.7%, 1,248 free
M6 tracks in the band).

Fourth run
----------

The fourth run carried the BIST select and command registered in each SRAM
wrapper (the third run's worst path), the grid of the third run, and repair
20% under the slew and capacitance limits. It placed with WNS 0 at 55%,
reached +26.6 ps setup and +11.8 ps hold after the tree (3,163 hold
buffers) and +11.1 ps after global routing with no overflow. Detailed
routing took 70 minutes on four threads (peak 19.5 GB) and ended with no
violations, but the final report read::

    wns max -69.48
    tns max -685.31
    Design area 16280 um^2 57% utilization.

    place7531/Y (BUFx24_ASAP7_75t_L)   124 loads, 107.07 fF
    _60000_/A2 (OA211x2_ASAP7_75t_R)   slew 474.36 ps, wire 157.51 ps

The failing paths all start at ``u_canceller.step_2`` and end in the
canceller's ``bin`` registers. A placement buffer drives 124 loads across
the canceller, and the routed net is far slower than its estimate (157 ps
of wire delay against a setup slack of +11 ps at global routing). The
``bist_mode`` path of the third run is gone. The fix is a split of that net
by an ECO on the routed database; that ECO has not been written yet, and
the worst hold in the final report was -1.07 ps.
