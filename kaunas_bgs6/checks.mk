# ============================================================================
# checks.mk : the derivative's slice files, byte for byte
# ============================================================================

# The slice's abstract, its Liberty views and its GDS, as the derivative
# reads them, against kaunas_bgs6/slice.sha256. The list names each file by
# its place under the build folder, and is written by derivative-slice-list
# from the 1.0 GHz grade's release build.
SLICE_RELEASE      := kaunas_bgs6/slice.sha256
SLICE_READ          = $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF) $(SLICE_GDS)
SLICE_COMPARE_OUT   = $(BUILD)/checks/kaunas_bgs$(DERIVATIVE)/slice_compare

# $(call slice_compare,folder,log) checks the listed files under folder. A
# file that differs fails, and a missing one, or a list that names other
# files than the derivative reads, stops the check.
define slice_compare
read=$$(printf '%s\n' $(patsubst $(BUILD)/%,%,$(SLICE_READ)) | sort); \
listed=$$(awk '{ print $$2 }' $(SLICE_RELEASE) | sort); \
if [ "$$read" != "$$listed" ]; then \
    echo "slice_compare: ERROR, cannot run: $(SLICE_RELEASE) lists" $$listed "and the derivative reads" $$read; \
    exit 2; \
fi; \
status=0; (cd $(1) && sha256sum --check --strict $(CURDIR)/$(SLICE_RELEASE)) > $(2) 2>&1 || status=$$?; \
missing=$$(sed -n 's/: FAILED open or read$$//p' $(2)); \
changed=$$(sed -n 's/: FAILED$$//p' $(2)); \
if [ -n "$$missing" ]; then \
    echo "slice_compare: ERROR, cannot run: missing under $(1):" $$missing; \
    exit 2; \
elif [ -n "$$changed" ] || [ $$status -ne 0 ]; then \
    echo "slice_compare: FAIL, not the listed slice's under $(1):" $$changed; \
    exit 1; \
fi; \
echo "slice_compare: PASS, the slice abstract, SS, TT and FF views and GDS that the derivative reads" \
     "equal the listed ones (GDS $$(awk '/final\.gds$$/ { print substr($$1, 1, 8) }' $(SLICE_RELEASE)))"
endef

.PHONY: derivative-slice-list derivative-slice-compare check-derivative-slice-compare
derivative-slice-list: $(SLICE_READ)
	cd $(BUILD) && sha256sum $(patsubst $(BUILD)/%,%,$(SLICE_READ)) > $(CURDIR)/$(SLICE_RELEASE)

derivative-slice-compare:
	@mkdir -p $(SLICE_COMPARE_OUT)
	@$(call slice_compare,$(BUILD),$(SLICE_COMPARE_OUT)/sha256.txt)

# Each listed file in turn copied with one byte changed, beside links to the
# others. The comparison must fail on each and name that file alone.
SLICE_COMPARE_FAULT = $(SLICE_COMPARE_OUT)/fault

check-derivative-slice-compare: tests/faults/slice_flip_byte.tcl
	rm -rf $(SLICE_COMPARE_FAULT)
	for victim in $$(awk '{ print $$2 }' $(SLICE_RELEASE)); do \
	    rm -rf $(SLICE_COMPARE_FAULT)/copy; \
	    for file in $$(awk '{ print $$2 }' $(SLICE_RELEASE)); do \
	        mkdir -p $(SLICE_COMPARE_FAULT)/copy/$$(dirname $$file); \
	        ln -s $(abspath $(BUILD))/$$file $(SLICE_COMPARE_FAULT)/copy/$$file; \
	    done; \
	    rm $(SLICE_COMPARE_FAULT)/copy/$$victim; \
	    cp $(BUILD)/$$victim $(SLICE_COMPARE_FAULT)/copy/$$victim; \
	    tclsh tests/faults/slice_flip_byte.tcl $(SLICE_COMPARE_FAULT)/copy/$$victim; \
	    status=0; \
	    result=$$($(call slice_compare,$(SLICE_COMPARE_FAULT)/copy,$(SLICE_COMPARE_FAULT)/sha256.txt)) || status=$$?; \
	    echo "$$result"; \
	    [ $$status -eq 1 ] && [ "$${result##*: }" = "$$victim" ] \
	        || { echo "slice_compare: FAIL, a changed $$victim was not caught alone (exit $$status)"; exit 1; }; \
	done
	rm -rf $(SLICE_COMPARE_FAULT)/copy
	@echo "slice_compare: PASS, each of the $$(wc -l < $(SLICE_RELEASE)) files with one byte changed failed the comparison"
