# Test of the pin access handling of the ECO and route retry stages
# (flow/lib/pin_access.tcl) in tclsh, with stand-ins for the database: a
# router log that names no pin, or a pin on a cell that the block lacks, must
# stop the stage, and a named cell's wired signal nets lose their wires.
.PHONY: pin-access-test
pin-access-test:
	tclsh tests/flow/pin_access_test.tcl
