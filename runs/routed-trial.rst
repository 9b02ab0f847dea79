Routed trial: first detailed routing and a partial sign-off
===========================================================

The first detailed routing ran in the working build on the global routing of
clock tree run 6 (the netlist and placement of ``ea8298a``, the clock-tree
stage of ``0a3a973`` with its then uncommitted name fixes). It used eight
threads and jemalloc, with the rail vias thinned to one cut every 1.08 um.
This run is not reproducible from a commit and decided only what the next
runs changed.

Detailed routing converged in six iterations and 48 minutes, with a peak of
16.9 GB::

    [INFO DRT-0199]   Number of violations = 19993.
    [INFO DRT-0199]   Number of violations = 1996.
    [INFO DRT-0199]   Number of violations = 1216.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:54:51, elapsed time = 00:47:44, memory = 3237.89 (MB), peak = 16879.66 (MB)

The finish stage and the GDS stream then ran outside make on that database, and
the sign-off command ran its layout and timing groups on it
(``--only placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,``
``parasitics,slack,clocks,electrical,sdc,constrained,exceptions``). Routing,
LVS, placement, grid, macros, parasitics, corners, sdc, constrained,
exceptions and power passed. These failed::

    FAIL  drc          3 of 4 items passed, 970 s
            fail rule/M6.W.2: 84 of 'Max. vertical width of M6 : 640nm' at (121.26, 104.16) in magdalena_toa, ...; stock blocks have none
    FAIL  electrical   7 of 13 items passed, 262 s
            fail slew/func/SS: 6790 pins over; worst u_fft/u_power0/square_u_im[28]$_DFF_P_/SE 412.1 ns (at most 0.32), ...
    FAIL  slack        39 of 42 items passed, 262 s
            fail setup/func/SS: -0.015249 ns (at least 0), ...; 7 of 14246 endpoints miss, by 0.04322 ns in all
            fail hold/func/FF: -0.002339 ns (at least 0), ...; 9 of 14245 endpoints miss, by 0.007544 ns in all
    FAIL  clocks       13 of 16 items passed, 579 s
            fail port_skew/func/SS/core_clk: 0.058612 ns (at most 0.04444), u_fft/code_word[23]$_DFF_P_/CLK at 0.4359, mean 0.3773; 1 of 141 port registers over
            fail slew/func/TT: 60.989 ps (at most 60), u_fft/u_lane0/write_data[24]$_DFF_P_/CLK; 2 of 6738 pins over
    ERROR ir           0 of 2 items passed, 597 s
            error drop/VDD: power.sources: ['M9', 9.16, 3.12] lies on no wire of VDD

=========================  ===================================================  ==================================
Finding                    Cause                                                Change
=========================  ===================================================  ==================================
M6.W.2 at stacked vias     the M6 landing of each M5 to M8 via is as tall as    M8 straps 0.48 um wide
                           the 1.6 um M8 strap                                  (``19d8458``)
6,790 slow ``SE`` pins     the flow held ``scan_en`` by case analysis, so       enable left free in repair
                           repair never buffered its 6,730-pin net              (``3699be1``)
setup -15.2 ps, hold       no repair after extraction                           ``eco`` stage (``19d8458``,
-2.3 ps                                                                         ``628702e``)
IR error                   the bump points were written for the new grid, not   not a fault of the design
                           this one
=========================  ===================================================  ==================================

The workload power at the typical corner was 73.1 mW, of which 56.7 mW were
the ten macros with their 2.5 mW each. The deck ran on 68 of the die's 336
windows and found 23,502 markers in 16 rules that stock blocks also break.

The ``eco`` stage was first tried on this routed database at four threads.
Repair at both corners resized 18 cells (16 of them to a faster flavour) and
inserted 32 hold buffers. The detailed router then stopped with DRT-1231 on a
pin of ``u_ring/u_fifo/g_entry[0].entry_q[57]``, a cell that the repair had
not touched. With the wires of that cell's nets destroyed, the second
routing passed the same point.

The port-skew and clock-slew misses were not addressed before the next run.
