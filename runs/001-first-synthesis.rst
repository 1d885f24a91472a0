First synthesis and the window count
====================================

The whole RTL at ``WINDOWS`` = 8 was synthesized for the first time at commit ``e05d750``
(SS libraries, LVT and RVT, 4 threads, 1000 ps clock).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 88,960 (88,948 standard cells, 12 macros)
   * - flops
     - 25,060, of which 10 are in reset synchronizers
   * - clock gates
     - 699
   * - area
     - 27,145 um2 (13,905 standard cells, 13,240 macros)
   * - Vt shares
     - LVT 36.1%, RVT 63.9%, SLVT 0%

The count is well above the estimate of about 50,000 placed instances, and the first placement held
103,287 instances with taps and repair buffers. By unit, the four port channels take about 12,300 cells
each, the ordering unit 10,100, the control port 7,400, dispatch 6,600, request decode 5,400 and each
receive FIFO 3,650. The window registers and comparators are the only part that the window count
changes. Synthesis of the decode and the control port alone gave 4,605 and 5,834 cells at 4 windows
against 5,549 and 7,477 at 8, so 4 windows save about 2,600 cells.

Decision: ``WINDOWS`` = 4, the value in the accepted range of 4 to 12 that comes nearest the estimate.
The estimate itself cannot be reached without removing function, because the pending-line tags
(4 x 128 x 13 flops), the dispatch queue and the per-port data registers alone hold about 13,000 flops.
The sign-off size limit (1.5 times the planned 100,000 cells for the synthesized netlist) is not at
risk.
