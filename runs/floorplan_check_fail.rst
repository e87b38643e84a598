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

Frozen outline
--------------

The outline is set as numbers in ``flow/config.mk`` (CORE_AREA and DIE_AREA), and the check
compares the database's die and core boxes and both settings with the outline of RTL freeze. On the
global placement of run route_5 it passed (die 1,588.80 x 2,377.62 um, core 1,568.64 x 2,354.94 um).
It was then run twice on bad inputs. A scratch copy of that placement whose die was made 4.8 um
narrower on the east side gave::

   die 1584.00 x 2377.62 um, core 1568.64 x 2354.94 um
   MISS die box (0.0, 0.0, 1584.0, 2377.62) is not the frozen (0.0, 0.0, 1588.8, 2377.62)
   MISS port link_evt_data[0] is on Metal3 away from the east edge's Metal3
   ...
   floorplan check: 103 misses

and the undamaged placement with a copy of the settings whose core was 4.8 um narrower gave::

   MISS CORE_AREA = 10.08 11.34 1573.92 2366.28 is not the frozen (10.08, 11.34, 1578.72, 2366.28)
   floorplan check: 1 misses

Both exited with 1.
