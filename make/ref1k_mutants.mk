# DIRECTED MUTANTS OF THE DERIVATIVE
# Each patch faults one line of the code that SALTATION_REF1K selects. The locked testbench runs on a patched copy of
# the RTL, one copy at a time, after an unpatched copy as the control. A mutant is caught when a bench run fails. A
# survivor is listed but does not fail the target, since it may be a fault that the testbench cannot see
REF1K_MUTANT_PATCHES ?= $(wildcard tests/cases/ref1k/mutants/*.patch)
REF1K_MUTANTS ?= $(REF1K_CHECKS)/mutants

ref1k_mutant_bench = signoff run $(REF1K_TOML) --only design,bench -j 4 -D ref1k=$(1) --out $(1)/signoff > $(1)/bench.log 2>&1

.PHONY: ref1k-mutants test-ref1k-mutants

ref1k-mutants:
	@[ -n "$(REF1K_MUTANT_PATCHES)" ] || { echo "no mutant patches"; exit 1; }
	rm -rf $(REF1K_MUTANTS)
	mkdir -p $(REF1K_MUTANTS)

# COPIES
	@for name in control $(notdir $(REF1K_MUTANT_PATCHES:.patch=)); do \
		mkdir -p $(REF1K_MUTANTS)/$$name && cp -r rtl $(REF1K_MUTANTS)/$$name/ || exit 1; \
		python3 scripts/ref1k_design.py --design design.json --out $(REF1K_MUTANTS)/$$name/design.json \
			--rtl $(REF1K_MUTANTS)/$$name/rtl || exit 1; \
	done
	@for patch in $(REF1K_MUTANT_PATCHES); do \
		name=$$(basename $$patch .patch); \
		patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(REF1K_MUTANTS)/$$name < $$patch \
			|| { echo "$$name: the patch does not apply"; exit 1; }; \
	done

# CONTROL
	@copy=$(REF1K_MUTANTS)/control; \
	$(call ref1k_mutant_bench,$$copy) && grep -q '^PASS  design' $$copy/bench.log && grep -q '^PASS  bench' $$copy/bench.log \
		|| { cat $$copy/bench.log; echo "control: the unmutated copy does not pass the bench"; exit 1; }; \
	echo "control: the bench passes"

# MUTANTS
# A failed run is taken as a catch only when the design check passed and the bench reports no item as an error,
# because an RTL that does not elaborate fails every run without telling anything of the fault
	@caught=0; total=0; results=$(REF1K_MUTANTS)/results.txt; : > $$results; \
	for patch in $(REF1K_MUTANT_PATCHES); do \
		name=$$(basename $$patch .patch); copy=$(REF1K_MUTANTS)/$$name; total=$$((total + 1)); \
		if $(call ref1k_mutant_bench,$$copy); then \
			grep -q '^PASS  design' $$copy/bench.log && grep -q '^PASS  bench' $$copy/bench.log \
				|| { cat $$copy/bench.log; echo "$$name: the bench did not run"; exit 1; }; \
			line="SURVIVED $$name: reason-unknown"; \
		else \
			runs=$$(sed -n 's/^ *fail run\/test=\([^:]*\):.*/\1/p' $$copy/bench.log | tr '\n' ' '); \
			grep -q '^PASS  design' $$copy/bench.log && grep -q '^FAIL  bench' $$copy/bench.log \
				&& ! grep -q '^ *error ' $$copy/bench.log && [ -n "$$runs" ] \
				|| { cat $$copy/bench.log; echo "$$name: the bench did not run"; exit 1; }; \
			line="CAUGHT $$name: $$runs"; caught=$$((caught + 1)); \
		fi; \
		echo "$$line" | tee -a $$results; \
	done; \
	echo "REF1K MUTANTS $$caught of $$total caught" | tee -a $$results

# A patch that no longer applies and one that leaves RTL that does not elaborate must each fail the target
REF1K_MUTANT_BROKEN := tests/cases/ref1k/mutants/broken

test-ref1k-mutants:
	mkdir -p $(dir $(REF1K_MUTANTS))
	! $(MAKE) --no-print-directory ref1k-mutants REF1K_MUTANTS=$(REF1K_MUTANTS)_stale \
		REF1K_MUTANT_PATCHES=$(REF1K_MUTANT_BROKEN)/stale_context.patch > $(REF1K_MUTANTS)_stale.log 2>&1
	grep -q '^stale_context: the patch does not apply' $(REF1K_MUTANTS)_stale.log
	! $(MAKE) --no-print-directory ref1k-mutants REF1K_MUTANTS=$(REF1K_MUTANTS)_no_elaboration \
		REF1K_MUTANT_PATCHES=$(REF1K_MUTANT_BROKEN)/no_elaboration.patch > $(REF1K_MUTANTS)_no_elaboration.log 2>&1
	grep -q '^no_elaboration: the bench did not run' $(REF1K_MUTANTS)_no_elaboration.log
	@echo "the mutant run fails on a stale patch and on RTL that does not elaborate, as it must"
