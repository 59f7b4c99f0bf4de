# Moissac-MGT resolver partition, ECO revision: the port budgets that the top's ECO implies
# The ECO tightens the top's mask outputs to 55% of the period and its fill-level inputs to 50%, and
# moves the fill pins 120 um east. Neither reaches a partition budget: the masks cross the strip
# from the partition's output register to the mask register in a cycle of their own, and the level
# broadcast leaves the quantizer, which stands between the old and new fill pins (x = 420 um), so
# its longest route stays 486 um. The partition's mask and level budgets therefore stay as in the
# base. This file comes ahead of the base budgets and the locked limits, because the first entry
# that matches a port binds.

[[timing.port]]
name = ["mask_*"]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["level_*"]
input_ns = [0.0, 0.46]
