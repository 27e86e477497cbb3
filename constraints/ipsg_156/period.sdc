# ============================================================================
# period.sdc : functional core period of the 156.25 MHz grade
# ============================================================================

# The clock, the crossing bounds and the reset bound of every mode read it.
set core_period 6.4
