# Pin table of the integration notes, from the committed abstract or, before it is committed, from make views
PIN_TABLE_LEF ?= $(firstword $(wildcard views/callao_nbic.lef) build/views/callao_nbic.lef)
PIN_TABLE := doc/generated/pins.rst
DOCS_WORK := build/docs_work

.PHONY: pin-table pin-table-selftest

pin-table:
	$(PYTHON) scripts/pin_table.py $(PIN_TABLE_LEF) $(PIN_TABLE)

# The generator must fail on a pin with no PORT, with the message that expected.txt names, and on a missing file
pin-table-selftest:
	mkdir -p $(DOCS_WORK)
	! $(PYTHON) scripts/pin_table.py tests/cases/pin_table/no_port/callao_nbic.lef $(DOCS_WORK)/no_port.rst \
		> $(DOCS_WORK)/pin_table_selftest.txt 2>&1
	grep -q -E -f tests/cases/pin_table/no_port/expected.txt $(DOCS_WORK)/pin_table_selftest.txt
	test ! -e $(DOCS_WORK)/no_port.rst
	! $(PYTHON) scripts/pin_table.py $(DOCS_WORK)/absent.lef $(DOCS_WORK)/absent.rst 2> $(DOCS_WORK)/pin_table_absent.txt
	grep -q 'absent.lef: no such file' $(DOCS_WORK)/pin_table_absent.txt
