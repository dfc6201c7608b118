Top, M7 straps against the pins
===============================

The top was run again with a 56.16 um spine and the north channels free of rows (see the spine height and north ports records). It stopped at the pin access of global routing: 26 of the east pins (``rec_data[115]`` the first) had no access point.

Once that was mended, global routing stopped with 267 tracks of overflow, 224 of them on M6 and 175 of them in the top 5 um of the die over ``u_bank1`` and ``u_bank2`` (``fill_data``, ``miss_addr``, ``miss_id``, ``axi_wdata``).

Cause
-----

The grid snaps the M7 straps to the M7 tracks, so it gave them a period of 9.344 um where the script asked for 9.288 (one eighth of the bank pitch). The pin script placed its pins against the period that it asked for. The error grows away from the middle channel, by 0.45 um a bank pitch, so some north pins came to stand within a routing column of a strap, or on it, where no M7 track is free. Those ports were routed sideways in the top routing cells over the bank, where every layer that runs east to west is closed.

The same drift put a VDD strap at 314.82 to 315.36 um, flush with the east edge. Its via stacks to every VDD rail, with their landing pads on M3 to M6, covered 26 of the east pins.

Fix
---

Both scripts now take the M7 period and offset from one procedure, which rounds them to the M7 tracks as the grid does, so the pins see the straps where they are. North pins keep 0.872 um from a strap centre, which is one routing cell (0.6 um) beyond the strap's edge. A hook after the grid removes the via stacks and pads of any strap within a micron of the west or east edge. In the present outline no strap is that close, and the hook removes nothing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - before
     - after
   * - east pins without access
     - 26
     - 0
   * - global-routing overflow, tracks (M4, M6)
     - 267 (18, 224)
     - 23 (6, 6)
   * - overflow in the top 5 um over the north banks
     - 175
     - 0
   * - north pins, span
     - 110.4 to 219.1 um
     - 98.0 to 233.9 um
