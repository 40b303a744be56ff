Tile assertions before the first reset
======================================

Sign-off's gate-level runs of the top start every register, the top's reset
synchronizer included, in a random or all-ones state. The tile's RTL, which
the top's runs simulate, has three immediate assertions that are checked
whenever the tile's registered reset is low, and all three fire at time 0
in those runs, before any reset has been seen:

============================== ==================================================
Assertion                      Check
============================== ==================================================
``tau_cand_merge.sv``, 137     no new list while the previous one is merged
``tau_cand_list.sv``, 184      no candidate of the next event before the hand-over
``tau_tile_ctrl.sv``, 204      rows no faster than one row step
============================== ==================================================

Each needs a guard that waits for the first reset, which in Verilog takes a
flag register. The tile is signed off on its present netlist, and a rerun of
the tile from synthesis costs about 95 minutes before the top can follow, so
three forms of the guard were tried against the synthesized netlist and the
sign-off checks. Every form was synthesized exactly as ``make tile-synth``
does and compared with the signed-off ``1_2_yosys.v``.

============================================= ============== ================
Form                                          Tile netlist   ``design`` check
============================================= ============== ================
Flag as plain RTL in each file                changed        passes
Flag and check inside ``ifndef SYNTHESIS``    changed        passes
Flag inside ``ifndef SYNTHESIS``, check       identical      fails
block left outside
============================================= ============== ================

The flow's Yosys front end numbers every process and condition of a module,
so a flag that synthesis sees, or an ``always`` block that it no longer sees,
shifts the names that ABC maps by. The netlist then changed well beyond the
edited modules: 27,345 cells against 26,968 for the plain flag, and 26,999
with everything under ``ifndef SYNTHESIS``. The third form keeps the netlist
byte for byte, but sign-off's ``design`` check counts the flag blocks as code
that one tool reads and another does not::

    rtl/tool_switches: 3 places where one tool reads other code than another, assertions aside

With the third form, all 24 gate-level runs of the top passed (synthesized
and final netlist, every test, every start), and the tile's bench and
gate-level runs passed. A directed bench drove each violation before any
reset and again after it: the guarded assertions stayed quiet before the
first reset and fired after it from all five starts, for the merge unit's
pending and busy cases, the list's early candidate and the control's early
row.

Decision
--------

The RTL stays as signed off in this pass, so the top's gate-level runs
still stop at time 0 and stand in ``signoff/pending``. The fix is the plain
flag, which passes every check, and it goes in with the next run of the tile
from synthesis, together with the top's clock tree and later stages on the
tile's new views. A fourth assertion in ``tau_cand_list.sv`` (at most two
lane results at once) is not guarded, because with two lanes it cannot
fail.

Not run: the tile's layout flow from the changed netlist, and a whole
sign-off run with any of the three forms.
