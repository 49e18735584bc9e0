# RELEASE 1.1 TESTBENCH
