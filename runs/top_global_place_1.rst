============================================
top_global_place_1: a buffer in the keep-out
============================================

The CI flow checks the floorplan on the global placement. On the top, the
check failed once:

.. code-block:: text

   FLOORPLAN FAIL no instance in the keep-out (1 found)

The instance was a buffer from timing-driven placement (``BUFx5_ASAP7_75t_R``
at 436.1, 6.0 um), which global placement had not yet legalized. The rows in
the keep-out are cut, so legalization moves such a cell out, and the
placement of the same run passed.

Global placement now ends with detailed placement, so that the checks of
that stage, and the stitching of the scan chains that follows it, see every
cell on a row. The next run of the top passed the check on its global
placement.
