print-core:
	@echo $(CORE_AREA)
