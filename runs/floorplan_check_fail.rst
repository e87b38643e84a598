Floorplan check on a damaged placement
======================================

``scripts/check_floorplan.py`` was run on a scratch copy of the ``placement_2`` global placement in
which channel 3's buffer was mirrored (MX, planned R0) and ``fe_busy[2]`` was moved to the east
edge, with a copy of ``flow/config.mk`` whose top routing layer was TopMetal1::

   MISS channel 3 buffer is MX, planned R0
   MISS pin channel between channels 2 and 3 is -137.14 um
   MISS gap between channels 3 and 4 is 260.82 um
   MISS no hard placement blockage over the halo (438.4, 732.79, 448.4, 952.56)
   MISS port fe_busy[2] is on Metal3 away from the west edge's Metal3
   MISS channel 2 pins outside its band: ['fe_busy[2]']
   MISS routing layers Metal2 to TopMetal1
   floorplan check: 10 misses

It exited with 1. Mirroring about the macro's origin also moved the buffer down by its height,
hence the channel, gap, halo and band misses. On the undamaged database it passes.
