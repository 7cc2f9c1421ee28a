Layout pictures
===============

The pictures are made by ``flow/picture_final.tcl`` from each level's
routed DEF (``make final-partition`` and ``make final-top`` write them as
``build/<level>/final.png``) and copied here by hand. They show the layouts
of release 1.3, with the decap and the spare islands in them.

* ``filter_partition.png``: the routed partition of run
  ``partition_signoff_17``, with the banks in two columns along the west and
  east edges and the interpolator between them.
* ``texture_filter.png``: the routed top of run ``top_signoff_12`` with its
  four partitions.
* ``filter_partition_1200mhz.png`` and ``texture_filter_1200mhz.png``: the
  1.2 GHz grade's routed partition (``partition_1200mhz_signoff_5``) and
  top (``top_1200mhz_signoff_5``), from ``make final-partition final-top
  GRADE=1200mhz``.
