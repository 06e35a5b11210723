# Limits that no clock tree of two levels meets, read after the Makefile so
# that they replace the requirements' limits: the clock measure must fail.
CLOCK_INSERTION_LIMIT = 200
CLOCK_SKEW_LIMIT = 20
