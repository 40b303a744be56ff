#!/bin/sh
# Runs OpenROAD with address space layout randomization turned off for its process.
#
# Some OpenROAD stages order objects by their memory addresses: the top's timing-driven
# global placement frees the buffers of its virtual repair in that order, and the clock
# tree and later stages reuse the freed database slots in the same order, so with
# randomized addresses two runs of the same stage in the same folders gave databases
# with the same instances, places and nets but other slot bookkeeping, and the layouts
# after them differed (run record Build repeatability). Without randomization a stage
# gives the same database each time it runs in the same folders with the same
# environment; other folders or another environment can still give another database.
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
