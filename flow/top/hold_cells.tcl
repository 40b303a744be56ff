# Hold repair cells

# Free the HB delay cells, which the platform bars with the other fractional-drive
# cells to ease congestion. One HB4xp67 takes the hold delay of two to three BUFx2,
# and the top routes at under a tenth of its tracks.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
