SRAM orientation at the top
===========================

The plan turns each ``fakeram_256x128`` so that its pin edge faces north into
a 25 um logic band, and keeps the macros upright beside logic columns in a
band of about 90 um if the turned macros cannot be powered or their pins
reached. This record gives the first floorplan's answer. The tile views were
a stand-in of the planned 55.08 x 110.16 um outline at the time, which does
not change the SRAMs' side of the question.

What was checked
----------------

All 542 signal pins of the macro lie on its west edge on M4, each a 24 x 24 nm
square at a pitch of 0.288 um, and the macro obstructs M1 to M4 over its whole
area. Its supply pins are M4 bars 0.096 um wide that run across the full
width of the macro.

With the macros turned (R270, pin edge north), pdngen joined the supply bars,
which then run north to south, to M6 straps over each macro through M5
without a warning. Power was not the obstacle.

Pin access was then run on the floorplan (``set_routing_layers -signal
M2-M7`` and ``pin_access``), which stopped at the first pin of a turned macro:

::

    [ERROR DRT-0073] No access point for u_event_buffer.g_sram\[0\].u_sram.u_macro/rd_out[0] (fakeram_256x128).

With ``rd_out[0]`` to ``rd_out[9]`` disconnected, the same error named
``rd_out[10]``, and allowing vias in the pins on M4 and M5
(``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5``) gave the same
error. A turned pin can only be reached against the preferred direction of
M4, or by a V4 via whose M4 enclosure (46 nm) is wider than the pin and runs
into the macro's obstruction, and the router takes neither.

The same test on a copy of the floorplan that holds only the five SRAMs gave
the same error for the turned macros, while with the macros upright (R0, pin
edge west) every one of the 269 distinct SRAM pins got its access points:

::

    [INFO DRT-0165] Start pin access.
    [INFO DRT-0078]   Complete 269 pins.
    [INFO DRT-0166] Complete pin access.

An upright pin is reached along its own M4 track from the west.

============================ ==================== ======================
Orientation                  Supply (pdngen)      Pin access
============================ ==================== ======================
turned, R270, pins north     joined, no warning   DRT-0073, no access point
upright, R0, pins west       joined, no warning   every pin reached
============================ ==================== ======================

What was decided
----------------

The SRAMs stand upright (R0) on the south edge, each with its pin edge facing
the logic column to its west. The logic band grows from 25 um to 90 um, and
the die from about 161 um to about 209 um at the stand-in tile height. Each
SRAM stays centred under the tiles that read its columns, so SRAM ``k`` is
centred under the ``k``-th fifth of the tile row. The upright macro's M4
supply bars run east to west, so the SRAM power grid is M5 straps across them,
M6 straps over the macro and the mesh's M7 straps above.

Not checked
-----------

Detailed routing of the SRAM pins was not run, so pin access is the only
evidence that the upright pins can be reached. On the placed top,
``check_power_grid`` found every shape of VDD and VSS connected (PSM-0040),
with the stand-in tile views. No IR drop analysis has been run.
