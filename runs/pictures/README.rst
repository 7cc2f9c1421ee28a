Layout pictures
===============

Both pictures are made by ``flow/picture_final.tcl`` from each level's
routed DEF (``make final-partition`` and ``make final-top`` write them as
``build/<level>/final.png``) and copied here by hand.

* ``filter_partition.png``: the routed partition of run
  ``partition_signoff_3``, with the banks in two columns along the west and
  east edges and the interpolator between them.
* ``texture_filter.png``: the routed top with its four partitions, of the
  run named in ``runs/runs.rst``.
