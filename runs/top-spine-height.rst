Top, spine height
=================

With the north ports mended, the first route of the 51.84 um spine still left 1,150 tracks of overflow, 848 of them in the middle of the spine (x from 135 to 200 um), on M2, M4 and M6. The plan sized the spine for about 750 nets across its middle.

Cause
-----

The nets that cross each vertical line of the placed spine were counted from their pins, and traced back through buffers to their drivers:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - x (um)
     - nets across
     - bank record bits
     - next largest
   * - 60
     - 1,173
     - 248
     - ``hw_resource`` (123)
   * - 100
     - 1,195
     - 564
     - ``miss_handle`` (40)
   * - 150
     - 1,871
     - 1,128
     - ``miss_handle`` (40)
   * - 200
     - 1,557
     - 944
     - ``miss_handle`` (40)
   * - 240
     - 1,226
     - 564
     - ``miss_handle`` (40)

Synthesis builds the record merge as one AND-OR tree per bit over the eight banks, and its grouping does not follow the floorplan: ``rec_data[5]`` of ``u_bank0`` meets that of ``u_bank6`` in one AO332 gate at x = 197 um. The records of the four west banks therefore cross the middle before they are merged, 1,128 nets where the plan has one 282-bit bus. The fill broadcast, dispatch and miss collection are close to the plan's figures.

Fix
---

The spine was raised to 56.16 um, the smallest multiple of 2.16 um above 55 um. The same scripts were run at three heights, to global routing:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - spine (um)
     - side (um)
     - overflow, tracks
     - M4
     - M6
   * - 51.84
     - 311.04
     - 1,137
     - 362
     - 569
   * - 56.16
     - 315.36
     - 23
     - 6
     - 6
   * - 58.32
     - 317.52
     - 26
     - 4
     - 8

At 56.16 um global routing finished without error. The 23 tracks left lie on 23 gcell edges, each one track over the derated capacity (25%) with free tracks left, in the columns of two M7 straps next to the record pins of ``u_bank0`` (x = 75 to 81 um) and near x = 137 um, where the straps' via stacks to the rails take a track of M4 and M6 at every rail. A taller spine does not remove them, so the height stays at 56.16 um. The block grows by 1.4% in side and 2.8% in area against the plan.

A merge that first combines each north and south pair of banks and passes one 282-bit bus east, kept through synthesis, would bring the crossing back to the plan's figure and the spine back to 51.84 um. That is a change to the gather and to synthesis, not to the layout.

Not checked: the spine heights were compared at global routing only, and the drop analysis has not been repeated on the new outline.
