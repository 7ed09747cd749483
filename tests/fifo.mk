# FIFO RESET TEST
# The ingress FIFO with the four reset synchronizers in four-state simulation:
# each reset alone in mid-stream, with the pointers of the side that it resets
# split at the edge where it asserts, and a beat offered in the first cycle
# after each reset. It runs at the released core clock and at the grade's.
# FIFO_RTL can name another copy of the FIFO.
FIFO_TEST_DIR  ?= $(CURDIR)/build/fifo_test
FIFO_RTL       ?= rtl/anthurium_async_fifo.sv
FIFO_TEST_FILES = rtl/anthurium_sync2.sv rtl/anthurium_clock_gate.sv rtl/anthurium_reset_sync.sv \
                  rtl/anthurium_reset_cross.sv $(FIFO_RTL) tb/anthurium_async_fifo_tb.sv

fifo-test: SIM_INCLUDE_DIRS =
fifo-test: SIM_TOP = anthurium_async_fifo_tb

.PHONY: fifo-test
fifo-test:
	@rm -rf $(FIFO_TEST_DIR) && mkdir -p $(FIFO_TEST_DIR)
	@printf '%s\n' $(FIFO_TEST_FILES) > $(FIFO_TEST_DIR)/files.f
	@printf 'fifo-test, released core clock: '; \
	$(call run_simulation,$(FIFO_TEST_DIR)/files.f,,$(FIFO_TEST_DIR)/released.log)
	@printf 'fifo-test, core clock of the grade: '; \
	$(call run_simulation,$(FIFO_TEST_DIR)/files.f,,$(FIFO_TEST_DIR)/grade.log,$(FAST_PERIOD))
