# Router run of the power at the clock tree stage

ifndef CTS_POWER_OUT
$(error tools/cts_power.mk must be included after scripts/cts_power.mk)
endif

# laypnr alone reads its clock tree database, so it writes the DEF, the netlist
# and the SPEF estimated from the placement at TT. A failed run leaves none of
# the three behind.
$(CTS_POWER_DEF) $(CTS_POWER_NETLIST) $(CTS_POWER_SPEF) &: $(CTS_POWER_ODB) $(CTS_POWER_SDC) $(CTS_POWER_RC) scripts/cts_views.tcl
	@mkdir -p $(CTS_POWER_OUT)
	@echo "cts-power: laypnr scripts/cts_views.tcl on $(CTS_POWER_ODB), log in $(CTS_POWER_OUT)/views.log"
	@md5sum $(CTS_POWER_ODB) | tee $(CTS_POWER_OUT)/4_cts.odb.md5
	@status=0; set -o pipefail; LAYOUT=$(CTS_POWER_ODB) SDC=$(CTS_POWER_SDC) RC_TCL=$(CTS_POWER_RC) \
		LIB_FILES='$(TT_LIBS) $(POWER_MACRO_LIB)' DEF_OUT=$(CTS_POWER_DEF) NETLIST_OUT=$(CTS_POWER_NETLIST) SPEF_OUT=$(CTS_POWER_SPEF) \
		$(LAYPNR) -no_splash -threads $(CTS_POWER_THREADS) -exit scripts/cts_views.tcl 2>&1 \
		| tee $(CTS_POWER_OUT)/views.log | grep --line-buffered '^cts_views:' || status=$$?; \
	if [ $$status -ne 0 ]; then rm -f $(CTS_POWER_DEF) $(CTS_POWER_NETLIST) $(CTS_POWER_SPEF); \
		echo "cts-power: FAIL views of $(CTS_POWER_ODB) (exit $$status)"; exit 1; fi
