ECO 2
=====

Release 2.1 added ``CONTROL.MISS_FIRST`` and stepped the metal revision of ``ID`` to 1 on the routed
database of release 2.0, in the metal layers alone. Both patches are now part of ``rtl/`` and
``tb/``, and these files are kept as the record of that change. They run at commit ``10cd372``,
where ``make eco2`` built release 2.1 on release 2.0. From a later checkout, ``make release-2.1``
extracts that commit and runs it there. The build and CI of later commits do not read this folder,
``flow/eco2.tcl``, ``tools/eco.mk`` or ``signoff/xdec_eco2.toml``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - content
   * - ``rtl.patch``
     - the RTL change in ``cfg_port``: the ``miss_first`` register and the miss-counted flag, both
       with a synchronous reset, the capture enable of the miss address gate, the read of bit 1 at
       0x001 and metal revision 1
   * - ``tb.patch``
     - the testbench change: ``MISS_FIRST`` in the reference model, ``ID`` 0x5844_0411, and the miss
       capture cases in the control run
   * - ``eco.mk``
     - the ``eco2*`` targets, listed in the README

``make eco2-source`` copies the project into ``build/eco2`` and applies both patches there. The
layout stage ``flow/eco2.tcl`` reads ``build/pnr/6_final.odb`` after make has held its DEF to the
recorded release 2.0 layout, rewires ten spares of cluster 48 and one metal revision tie, and writes
the release 2.1 layout into ``build/eco2/build/pnr-eco`` under the release's file names, with the list
of used spares (``spares_used.csv``) beside it. The copy's checks, sign-off (``signoff/xdec_eco2.toml``)
and views read that layout.
