# REGISTER OUTPUT NETS
# Wire, half-perimeter, load transition and setup slack of the output nets of the registers that NETS_REGISTERS names,
# on a routed layout. response-path reads the AHB response registers, whose nets cross the corridor
NETS_LAYOUT ?= $(FLOW)
NETS_DIR := $(CHECK_ROOT)/register_nets
# $(call register_nets,LAYOUT_FOLDER,PATTERN,OUT)
register_nets = NETS_DB=$(1)/final/saltation.odb NETS_PARASITICS=$(1)/parasitics/final.slow.spef NETS_REGISTERS='$(2)' \
	NETS_TABLE=$(3).txt $(call layout,scripts/register_nets.tcl,$(3).log)

.PHONY: response-path test-register-nets

response-path:
	mkdir -p $(NETS_DIR)
	$(call register_nets,$(NETS_LAYOUT),u_core_access/response_rdata*,$(NETS_DIR)/response_rdata)
	cat $(NETS_DIR)/response_rdata.txt

# A missing layout and a pattern that matches no register must each fail
test-register-nets:
	mkdir -p $(NETS_DIR)/cases
	! ( $(call register_nets,$(NETS_DIR)/cases/missing,u_core_access/response_rdata*,$(NETS_DIR)/cases/missing) )
	grep -q 'cannot read $(NETS_DIR)/cases/missing/final/saltation.odb' $(NETS_DIR)/cases/missing.log
	! ( $(call register_nets,$(NETS_LAYOUT),u_no_unit/no_register*,$(NETS_DIR)/cases/no_match) )
	grep -qF 'no register matches u_no_unit/no_register*' $(NETS_DIR)/cases/no_match.log
	@echo "the register nets fail on a missing layout and an empty pattern, as they must"
