# Block at metal revision 1: release 1.5's ssbic with the change made in metal
TOP_ECO_BASE = ssbic
TOP_RTL = $(ECO_RTL)
