# Derivative at metal revision 1: release 1.5's ssbic_i2 with the change made in metal
include flow/top/ssbic_i2.mk
TOP_ECO_BASE = ssbic_i2
TOP_RTL = $(ECO_RTL)
