# placement density of the final drop
# The final drop fills 49.6% of the base's outline. At the base's target of 0.62 its global route (clean-checkout
# run of 33c16b0) overflowed 292 times, on M6, M4 and M2 in the horizontal direction, along the scatter field's
# west and east edges, where the read data leave the field for the unpack packed southwest of it.
PLACE_DENSITY_FINAL = 0.56
