#!/bin/sh
# Runs OpenROAD with address space layout randomization turned off for its process.
#
# Two runs of the same stage gave databases with the same instances, places and nets
# but other free-slot bookkeeping, and the clock tree and later stages fill those slots
# in order, so two clean builds gave other layouts. The cause was found in the flow's
# own scan stitching, which removed nets in the order of their object handles, that is
# of memory addresses; it now removes them in the order of their ids. Since then the
# top's global placement has repeated with randomization on and off and with
# environments 3,000 characters apart, and the tile's in another folder (run record
# Build repeatability). OpenROAD still runs without randomization, so that an
# order taken from addresses that has not been found cannot change a result between
# runs in the same folders and environment.
#
# Where the kernel or a container refuses the setting, OpenROAD runs as it is, and a
# line on standard error says that its results may differ from run to run.

real=$(command -v openroad) || { echo "openroad_norandom: openroad is not on PATH" >&2; exit 127; }
arch=$(uname -m)
if setarch "$arch" -R true 2>/dev/null; then
  exec setarch "$arch" -R "$real" "$@"
fi
echo "openroad_norandom: setarch -R is refused here; address randomization stays on, so results may differ between runs" >&2
exec "$real" "$@"
