Testbench run time
==================

The sign-off command asks that the testbench's runs stay under 40 s together, because the gate-level
check and the mutant draw repeat them many times. Release 2.0's run of ``8654770`` noted 46 s on a
loaded machine, and the runs took 36.0 to 38.5 s on an idle one.

Cause
-----

A profile of the built bench on the control run showed that every simulator time step costs about
the same, some 14 us of host time, whatever happens in it. Each step checks the design's 768 event
triggers again, most of them the clock gates of the pending-tag slots. The bench's own work was about
3% of the time. The bench made about 14.3 time steps a core cycle, because the monitor drove the
root-port inputs and sampled the outputs at four points of the cycle, and each receive cluster
driver made its own two steps on its forwarded clock.

The control run also spent 66,600 of its 114,000 cycles holding one read, so that ``STALL_SNOOP``
saturates, with nothing else to do.

Fix
---

The monitor now samples the transmit lanes' high phase and the root-port outputs a quarter period
after the rising edge and drives the root-port inputs in the same step. Every sampled output comes
from registers, so the design sees the same values at the same edges. Each receive cluster driver puts
its half word on the lanes at the first existing step at least 0.11 of a period after its forwarded
clock's edge, and a run fails if a half is not driven between two edges. That leaves 8.3 steps a
cycle.

The control run starts the saturation hold once it has read the reset values, and runs its register
and control cases during the hold, with their requests and snoops kept off port 0 and off the held
read's hash. The reference model keeps a request that was surely at the head as surely at the head
until it issues, so the count's bounds stay as tight during the hold as before.

Before and after
----------------

Host time of each run on an idle machine, in seconds, from the built bench's own report, before at
``7b39c5c`` and after at ``31678da``:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
     - simulated cycles
   * - control
     - 17.1
     - 9.9
     - 114,000 before, 96,000 after
   * - ordering
     - 6.9
     - 4.4
     - 36,000
   * - the other ten runs
     - 0.65 to 1.9 each
     - 0.4 to 1.1 each
     - unchanged
   * - all twelve
     - 36.0
     - 22.2
     -

The sign-off command's bench, coverage and mutant checks at ``31678da`` (``--only`` runs of the
working tree, 8 jobs) gave 19 of 19 bench items, 3 of 3 coverage items, and the same mutant results as
before: the default draw catches 28 of 30 (survivors 8 and 17) and 20 of 20, and the draw of seed 2
catches 30 of 30 and 20 of 20. The figures of the workload run are unchanged (1,000 requests and 500
lines per 1,000 cycles, latencies 11 and 7 cycles, 8,369 cycles).

The release run of ``31678da`` (``runs/008-release-2.0-signoff.rst``) then passed the gate-level
check, 24 of 24 runs on the synthesized and the routed netlist, with 23.9 s of bench runs on a
loaded machine. The control port's crossing still sees one phase relation only, because ``cfg_clk``
is exactly ten core periods.
