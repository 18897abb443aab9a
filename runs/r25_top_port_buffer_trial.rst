R25: trial, a port buffer on every top port that buffer_ports passes over
========================================================================

r19 found that ``buffer_ports`` leaves a top port without its BUFx4f when
every cell on the port's wire is already a buffer, so those ports meet a
hold cell or a repair buffer first and the keep of ``flow/place.tcl`` does
not reach them. This trial adds the missing buffers with ``insert_buffer``
after ``buffer_ports`` and judges the change at placement and global route.
It is a trial on a copy of r24's database, not a build: release 1.0 does
not carry it.

Set-up
------

A second clone on a branch, with ``flow/place.tcl`` changed: after
``buffer_ports``, each input and output port that is not a clock source and
whose wire reaches no BUFx4f gets one (``insert_buffer -net``), before the
keep marks the port wires. The change is committed as an option,
``caloundra_gemm_PORT_BUFFER_ALL`` (off by default, so the default build
stays release 1.0's). The top's scan database of r24 (``2_4_preplace.odb``)
and r24's routed tile views were copied into the clone's build, and the
top's placement, tree and global-route stages were run by hand with the
Makefile's settings on 3 threads beside r24's detailed route (r24 ran them
on 12). The route stage was stopped once its global-route database was
written.

Results
-------

Figures from the stages' reports and from a read of each global-route
database (a script of a few lines run by hand, not committed).

.. list-table::
   :header-rows: 1

   * - Figure
     - r24 (release)
     - r25 (trial)
   * - Port buffers added after ``buffer_ports``
     - 0
     - 163: 106 ``link_in_data``, 20 other link inputs, 14 ``scan_in``,
       ``scan_en`` and 22 ``reg_rdata`` outputs
   * - Signal ports whose wire reaches one BUFx4f alone, at global route
     - 609 of 795
     - 771 of 795 (the rest: ``scan_in[1]``, whose buffer repair resized
       to BUFx12f, and the 23 unread ``reg_wdata[31:9]``)
   * - Cells after placement
     - 28,678
     - 28,841
   * - Setup WNS at placement (SS, estimate)
     - +6.0 ps
     - +6.0 ps
   * - Hold buffers from the tree stage
     - 5,025
     - 4,947
   * - Global-route overflow
     - 0
     - 0
   * - Setup WNS at global route, SS
     - -4.8 ps (6 endpoints)
     - -2.0 ps (3 endpoints)
   * - Hold WNS at global route, FF
     - +9.7 ps
     - +10.9 ps

The two runs differ in the thread count as well as in the change, so small
differences in the repair are not all the change's. The setup misses at
global route are of the kind that r24's detailed route and ECO stage closed.

What follows
------------

The change costs nothing at placement or global route and gives every read
signal port its own buffer. It needs a whole build of the top, new views and
a new sign-off, so it is left for a release after 1.0, with the option off.
