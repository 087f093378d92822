# The top's testbench against faults of its RTL. Each patch in tests/faults changes one line of the
# RTL, and its header names the run that must fail ("Run:") and a line that the run must print after
# "BENCH FAIL edge N: " ("Expect:"). The unchanged RTL must pass every run that a patch names, so
# each failure is the fault's. The runs go through the simulator, one folder a patch.
BENCH_FAULTS := $(BUILD)/bench_faults
BENCH_FAULT_PATCHES := $(sort $(wildcard tests/faults/*.patch))
# The RTL and bench files in the order that design.json gives them
BENCH_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); \
    print(' '.join(d['files'] + d['bench']['files']))")
BENCH_PERIOD := +period_ns=1.176

# $(1) patches, $(2) folder. Exits 1 on the first patch that does not apply, names no run or line, or
# that the bench passes or fails without the line.
define bench_faults
rm -rf $(2) && mkdir -p $(2)/clean && \
printf '%s\n' $(SHIFT)/cells.v $(MEMORY_MODELS) $(BENCH_SOURCES) > $(2)/clean/files.f && \
for run in $$(sed -n 's/^Run: //p' $(1) | sort -u | tr ' ' ','); do \
    plusargs="$$(echo $$run | tr ',' ' ') $(BENCH_PERIOD)"; log=$(2)/clean/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
    if ($(call simulate_rtl,$(2)/clean/files.f,esp_tb,$$plusargs,$$log)) && grep -qx "BENCH PASS" $$log; then \
        echo "unchanged RTL passes $$run"; \
    else grep "BENCH FAIL" $$log | head -5; echo "unchanged RTL fails $$run, log $$log"; exit 1; fi; \
done && \
for patch in $(1); do \
    name=$$(basename $$patch .patch); dir=$(2)/$$name; \
    run=$$(sed -n 's/^Run: //p' $$patch); expect=$$(sed -n 's/^Expect: //p' $$patch); \
    if [ -z "$$run" ] || [ -z "$$expect" ]; then echo "$$patch names no run or no expected line"; exit 1; fi; \
    mkdir -p $$dir && cp -r rtl $$dir/ || exit 1; \
    patch -p1 -F0 -d $$dir --no-backup-if-mismatch < $$patch > $$dir/patch.log 2>&1 \
        || { cat $$dir/patch.log; echo "$$patch does not apply"; exit 1; }; \
    sed -e "s|^rtl/|$$dir/rtl/|" $(2)/clean/files.f > $$dir/files.f; \
    if ($(call simulate_rtl,$$dir/files.f,esp_tb,$$run $(BENCH_PERIOD),$$dir/sim.log)); then \
        echo "$$name: the bench passes $$run on the fault"; exit 1; \
    elif grep "^BENCH FAIL edge [0-9]*: " $$dir/sim.log | sed -e 's/^BENCH FAIL edge [0-9]*: //' \
        | grep -qxF "$$expect"; then \
        echo "$$name: $$run fails as it must: $$expect"; \
    else grep "BENCH FAIL" $$dir/sim.log | head -5; \
        echo "$$name: $$run fails without the line \"$$expect\", log $$dir/sim.log"; exit 1; fi; \
done
endef

.PHONY: bench-faults bench-faults-bad
bench-faults: $(SHIFT)/cells.v
	@test -n "$(BENCH_FAULT_PATCHES)" || { echo "no patch in tests/faults"; exit 1; }
	@test -n "$(BENCH_SOURCES)" || { echo "no bench files read from design.json"; exit 1; }
	@$(call bench_faults,$(BENCH_FAULT_PATCHES),$(BENCH_FAULTS))

# The check must refuse a change that the bench cannot see (a comment) and a fault whose run fails
# with another line than the one named
bench-faults-bad: $(SHIFT)/cells.v
	@rm -rf $(BENCH_FAULTS)_bad && mkdir -p $(BENCH_FAULTS)_bad; \
	for case in bench_fault_unseen bench_fault_other_line; do \
	    log=$(BENCH_FAULTS)_bad/$$case.log; \
	    if ($(call bench_faults,tests/cases/$$case.patch,$(BENCH_FAULTS)_bad/$$case)) > $$log 2>&1; \
	    then cat $$log; echo "the fault check passed tests/cases/$$case.patch"; exit 1; \
	    else tail -1 $$log; echo "the fault check refused tests/cases/$$case.patch, as it must"; fi; \
	done
