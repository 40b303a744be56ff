Surviving mutants
=================

The whole sign-off runs of the third full pass left two mutants alive at the
tile (its run on commit 46e8e15, 29 of 30 and 19 of 20 caught) and nine at
the top (its run on commit a0b1d19, 26 of 30 and 15 of 20 caught, one above
the control bar). Each survivor was applied by hand to a copy of the RTL and
run through all twelve runs of the top-level testbench. Where no run could
fail, the registers that the mutant changes were followed through the
bench's runs with hierarchical probes in a copy of the bench, because
sign-off does not let the bench itself reach inside the design. One
survivor now fails the bench. The other ten cannot be told from the design
by any input that the interface allows, in the 2-lane build.

Sign-off's own lines for the top read::

    survivor 3 (all): rtl/tau_event_buffer.sv:154: u_event_buffer.phi[6] stuck at 1 in 'phi >= final_rows_q[current_parity]', in the logic of u_event_buffer.zero_row (Yosys's $ge, pin A, bit 6 of 7)
    survivor 109 (control): rtl/tau_event_buffer.sv:156: u_event_buffer.start stuck at 0 in 'active_q || start', in the logic of u_event_buffer.issue

Results
-------

==== ===== ================================== ====================== ================================================
No.  Level Location                           State                  Reason
==== ===== ================================== ====================== ================================================
6    tile  ``tau_clock_gate.sv``, 10: test    no test can tell       The stage 5 registers of lane 0 load in every
           enable inverted at lane 0's                               cycle. Stage 6 reads them only in the cycle
           ``u_gate_stage5``                                         after a seed entered stage 5, when they hold the
                                                                     same values as in the design.
92   tile  ``tau_tile_ctrl.sv``, 69: enable   no test can tell       Offset set 0 follows the offset bus, so it takes
           of ``g_set[0].u_gate_offset``                             its own offsets a cycle late and the next
           inverted                                                  event's as they are written to set 1. No seed of
                                                                     an event reads its set after the next event's
                                                                     write (see Offset and configuration sets).
15   tile  ``tau_cand_list.sv``, 106: compare no test can tell at 2  As for 26 at the top: the tile's own list, with
           of ``lower_above`` inverted        lanes                  the same second insertion port (sixth full pass).
3    top   ``tau_event_buffer.sv``, 154: bit  no test can tell       A closed event's rows below 64 count as zero
           6 of ``phi`` stuck at 1 in                                rows. That matters only for a row not yet in the
           ``zero_row``                                              SRAM, and every such row is written before the
                                                                     readout reaches it.
10   top   ``tau_tile.sv``, 61: tile 5's      no test can tell       The offset set of the held parity reloads the
           ``offset_valid_q`` inverted                               held offsets in every cycle, and the real write
                                                                     lands a cycle late.
26   top   ``tau_cand_list.sv``, 106: compare no test can tell at 2  The list's second insertion port takes a word
           of ``lower_above`` stuck at 0      lanes, killed by       only when both lanes of a slot hold a seed. At 2
           (tile 7)                           ``ties`` at 4 lanes    lanes the two seed positions of a slot are
                                                                     neighbours in one row, and they cannot both be
                                                                     seeds.
29   top   ``tau_cand_list.sv``, 106: ET bit  no test can tell at 2  As for 26.
           2 of entry 1 inverted in the       lanes
           ``lower_above`` compare (tile 0)
96   top   ``tau_event_buffer.sv``, 76:       no test can tell at 2  The tail register holds a row that arrives in
           ``tail_valid_q`` stuck at 0 in     lanes                  the cycle after the head took one. At 2 lanes
           ``tail_load``                                             rows are always at least two cycles apart, so
                                                                     the tail is never loaded.
98   top   ``tau_feeder.sv``, 260: reset of   no test can tell       The flag can rise only in the second cycle of a
           ``flush_q`` lost                                          core reset, while the median that reads it is
                                                                     still in reset, and the reset lasts at least
                                                                     four cycles.
103  top   ``tau_window.sv``, 20: reset term  no test can tell       The window has no reset, and no seed is tested
           of the window's gate stuck at 0                           before nine rows of the readout have been
                                                                     shifted in.
105  top   ``tau_axi_regs.sv``, 329:          no test can tell       The tiles reload the configuration set of the
           ``config_stage_q`` inverted                               held parity in every cycle with the held values,
                                                                     and the real write lands a cycle early.
22   top   ``tau_event_buffer.sv``: bit 0 of  no test can tell       The ninth row's gate then opens for either
           ``density_ready_q`` set by either                         parity's density. Within the throughput
           parity's density (on 8f72c41)                             contract the ninth row is read after its own
                                                                     event's density in every case (Vavau-TAU
                                                                     specification, section Median timing), so
                                                                     the gate never holds a row.
109  top   ``tau_event_buffer.sv``, 156:      killed by the          A readout issues its first read one read slot
           ``start`` stuck at 0 in ``issue``  full-rate latency      after its start, so every event ends 2 cycles
                                              check in 10 of 12 runs later, still within the bound of 384.
==== ===== ================================== ====================== ================================================

Readout start
-------------

In the design a readout issues its first read in the cycle of its start. The
mutant lets the start pass without a read, and the readout then begins at
the next read slot, two cycles later. Every event's last word comes 2 cycles
later, or 4 when its readout waits for one that was itself late. The
workload's worst latency moves from 367 to 371 cycles, inside the latency
bound of 384, so no run failed.

The specification (section Throughput and latency) gives the latency of an
event whose readout does not wait for the one before it: at most
-4 + 363 = 359 cycles, with the read of row 68 issued 1 or 2 cycles after
beat 137. The testbench now marks an event as sent at full rate when it has
144 beats on consecutive cycles and comes first, after a core reset, or
after another such event, because then the readout before it has always
ended in time. For those events it holds the latency to 359 cycles (201 with
4 lanes), besides the bound of 384. The events at full rate are printed as
such::

    tau_tb: cycle 526, event 0 out, latency 359 cycles at full rate, configuration 0

With the mutant applied, ten runs fail on it (``malformed`` and ``early``
send no event at full rate)::

    BENCH ERROR [cycle 528, 470.003 ns]: event 0: last word 361 cycles after its last beat at full rate, limit 359

In a 4-lane build the events at full rate measure 200 and 201 cycles.

Offset and configuration sets
-----------------------------

Survivors 10, 92 and 105 change when a tile's offset or configuration set is
written. Both buses hold their values between writes, so a set that is
written in every cycle takes the held values again and again, and the only
change is when a new value lands. Three margins decide whether any event can
see that:

============================================================ ============ ========================
Margin                                                       Minimum      Survivor it covers
============================================================ ============ ========================
Offset set written to its first read by a slot               20 cycles    10 (one cycle late)
Configuration set written to its first read by a slot        33 cycles    105 (one cycle early)
Last read of an offset set to the other set's next write     1 cycle      92
============================================================ ============ ========================

The first two are the probe's minimum over all twelve runs. The first is at
least 7 cycles by construction, because the event buffer holds an event's
ninth row until the cycle after its offsets were written. The configuration
set is written with the first row, 32 cycles before the first seed row
reaches the lanes, and the set of that parity was last read two readouts
earlier.

The third covers every event whose readout starts when its row 68 is
written. It is 2 cycles in the workload, which holds slow events followed by
fast ones. A directed case made for this check (143 beats, beat 137 at cycle
162, the next event fast and 336 cycles after the first beat, both slot
phases) gave 1 cycle, and the mutant passed it. Only an event whose beats
stop before row 68 is complete waits for the time-out before its readout
starts, and its readout then reads its set after the next event's offsets
are written: up to five slots of seed rows 70 and 71, seen after the short
events of the ``malformed`` and ``early`` runs. Those rows never received a
beat, so they are zero and hold no seed. The directed case was not added to
the bench, since it passes with and without the mutant.

Logic used only at 4 lanes
--------------------------

The list's second insertion port (26, 29) and the event buffer's tail
register (96) serve the 4-lane build. With 4 lanes a slot holds four seed
positions and can give two seeds. Accepted starts can then be 168 cycles
apart, so a short event can be closed by the time-out at the edge where the
next event starts, and its padded half row is written in the cycle before
the next event's first row. Neither happens at 2 lanes. In the probe, no
slot of the twelve runs gave two seeds, the tail was never valid, and no row
found the head register busy.

The three survivors were also run in a 4-lane build of the RTL and the
testbench, with ``LANES`` set to 4 in a copy of the package. ``ties`` and
``edges`` fail on 26. Survivors 29 and 96 pass every run there as well, so
the bench has no 4-lane case for them either. That build is not placed, and
no case was added for it.

Registers without effect at the outputs
---------------------------------------

Survivors 6, 103 and 98 change registers whose values are not read while
they differ. Survivor 3 widens the zero-row test, which the readout uses
only for a row that is not in the SRAM yet. A readout starts with row 68,
which must be written, or the event must be closed. Rows then come at most
one every two cycles and are written in order. A padded half row below
phi row 64 belongs to a short event whose readout starts at its close, and
it is written within a few cycles of the close, while the readout reaches
phi row 0 16 cycles after its start. In the probe no read slot found a
closed event's row below 64 missing.

Survivor 98 would show only with a core reset shorter than the four edges
that the Vavau-TAU interface (section Resets) requires, which no test may
apply.

Figures
-------

=================================================== =========================== ===========================
Item                                                Before                      After
=================================================== =========================== ===========================
Design, runs passing                                12 of 12                    12 of 12
``FIGURE latency_cycles``, ``FIGURE event_cycles``  367, 336                    367, 336
Events held to the full-rate latency                none                        21 in 10 runs
Survivor 109, runs failing                          0 of 12 (latency 371)       10 of 12
Other ten survivors, runs failing                   0 of 12 each                0 of 12 each
Top mutants caught, all and control                 26 of 30, 15 of 20          26 of 30, 16 of 20
=================================================== =========================== ===========================

The last row comes from ``signoff run signoff/tau_top.toml --only
bench,mutants`` on the changed bench, which draws the same mutants as the
whole run and catches 109 in ``core_reset``::

    PASS  mutants      2 of 2 items passed, 1444 s

The bench's figures that sign-off records (``bench_latency_cycles`` and
``bench_event_cycles``) are unchanged.

In the 4-lane build ``early`` fails with and without the new check, on
candidate words and not on latency. Its cases are framed by the reference
model, which is set to 2 lanes and so to a start spacing of 336 cycles.

Not run: a whole ``signoff run`` of either level with the new check, and
the tile's mutants check, whose bench is the same one and whose two
survivors pass it as shown above.

Sixth full pass
---------------

The whole runs of the sixth full pass left the tile's survivors 6, 15 and
92 (28 of 30 and 19 of 20 caught) and the top's 3, 10, 26, 29, 96, 98, 103
and 105 (26 of 30 and 16 of 20 caught). Each is in the table above; 15 is
new and is the tile-level copy of 26. Sign-off's sample of mutants differs
from run to run.

Seventh pass of the top
-----------------------

The top's whole run of the seventh pass drew the same mutants and left the
same eight survivors (3, 10, 26, 29 among all, 96, 98, 103, 105 in
control; 26 of 30 and 16 of 20 caught), each in the table above. The
tile's whole run, repeated in that pass on its rewritten GDS, left 6 and
92 (29 of 30 and 19 of 20 caught), both in the table; 15 was not left
this time.
