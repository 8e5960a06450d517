.. ===========================================================================
.. 012_top_scan_slices.rst  Top scan chains through the slices, first try
.. ===========================================================================

=============================================
Run 012: Top scan chains through the slices
=============================================

1 Cause
=======

The own scan check on the placed top found that chains 0 to 7 held only the
top's own 920 or 921 flops, so that 7,491 of 39,263 scan flops were on
chains. The RTL tied every slice's ``scan_in`` low and left its ``scan_out``
open.

2 Change tried
==============

The top RTL threaded chain k from ``scan_in[k]`` through chain k of slices 0
to 3, and the stitching stage started the top's own flops behind the scan
output of the last slice that the chain enters. The stitching change is kept,
since it does nothing where no chain enters a block.

3 Result
========

The top was rebuilt with 8 threads. Placement, clock tree and global route
ended as in run 011, but the detailed route stopped with 43 markers left,
and extraction then refused the layout with 67 faults (the router's and the
extractor's lines are kept in ``tools/logs/top_scan_route.txt``).

This build ran while a second build of the top wrote to the same build
folder, so its layout is not a fair test of the change. The RTL change was
taken back for lack of time, and a rebuild of the run 011 RTL, alone in the
folder, routed with no marker. The chains through the slices stay open in
``signoff/pending`` (``top_scan_chains``). The next step is to rebuild the
change alone.

4 Not checked
=============

Whether the change routes clean on its own was not tested.
