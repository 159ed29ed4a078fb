# Register crossing test with late-resolving synchronizers

REV_RTL ?= rtl
CDC_SYNC ?= late
CDC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
CDC_ROUNDS ?= 8

# Bounds of the interface's APB transfers and the specification's Resets, base
# and second revision
# Core register reads are ready in s+5 to s+7, and the core's copy equals MODE
# 8 pclk cycles after the later reset release.
CDC_READ_LEAST ?= 5
CDC_READ_MOST ?= 7
CDC_COPY_PCLK ?= 8
CDC_PLUSARGS = +rounds=$(CDC_ROUNDS) +read_least=$(CDC_READ_LEAST) +read_most=$(CDC_READ_MOST) +copy_pclk=$(CDC_COPY_PCLK)
CDC_TOP := hdma_cdc_tb
CDC_UNITS := hdma_reset_sync.sv hdma_apb_regs.sv hdma_core_regs.sv

# Work folder of one RTL folder and synchronizer model
cdc_work = build/cdc/$(subst /,_,$(patsubst build/%,%,$(patsubst %/,%,$(1))))_$(2)
CDC_WORK = $(call cdc_work,$(REV_RTL),$(CDC_SYNC))
CDC_SYNC_FILE = $(if $(filter plain,$(CDC_SYNC)),$(REV_RTL)/hdma_sync.sv,tb/hdma_sync_late.sv)
CDC_REVISION_FILE = tb/$(if $(shell grep -ls cfg_start_credits $(REV_RTL)/hdma_core_regs.sv),hdma_cdc_second_revision.sv,hdma_cdc_base_revision.sv)
CDC_FILES = $(CDC_REVISION_FILE) $(CDC_SYNC_FILE) $(addprefix $(REV_RTL)/,$(CDC_UNITS)) tb/$(CDC_TOP).sv

.PHONY: cdc-test cdc-test-expect

# Run the test on the RTL in REV_RTL in each seed and give one verdict
# The revision is told by the core's START_CREDITS port, which picks the
# testbench's revision file. A seed that ends without the testbench's own
# verdict line counts as an error.
cdc-test:
	@rm -rf $(CDC_WORK)
	@test -f $(REV_RTL)/hdma_core_regs.sv || { echo "cdc-test: no register units in $(REV_RTL)"; exit 1; }
	@test "$(CDC_SYNC)" = late || test "$(CDC_SYNC)" = plain || { echo "cdc-test: CDC_SYNC must be late or plain"; exit 1; }
	@mkdir -p $(CDC_WORK)
	@printf '%s\n' $(CDC_FILES) > $(CDC_WORK)/files.f
	@echo "CDC test on $(REV_RTL) with the $(CDC_SYNC) synchronizer model, seeds $(CDC_SEEDS), $(CDC_PLUSARGS)"
	@failed=""; errors=""; \
	for seed in $(CDC_SEEDS); do \
	    log=$(CDC_WORK)/seed_$$seed.log; \
	    start=$$(date +%s%N); \
	    $(call SIMULATE,$(CDC_WORK)/files.f,$(CDC_TOP),$$seed,$(CDC_PLUSARGS)) > $$log 2>&1; \
	    status=$$?; \
	    took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    verdict=$$(grep -m1 '^CDC test: ' $$log); \
	    case "$$status:$$verdict" in \
	        "0:CDC test: PASS"*) echo "  seed $$seed: $${verdict#CDC test: } in $$took ms";; \
	        [1-9]*":CDC test: FAIL"*) echo "  seed $$seed: $${verdict#CDC test: } in $$took ms"; \
	            grep -E '^  [a-z -]+: [0-9]+ failures$$' $$log | sed 's/^/  /'; \
	            grep -m1 '^First failure: ' $$log | sed 's/^/    /'; \
	            failed="$$failed $$seed";; \
	        *) echo "  seed $$seed: error, exit $$status and no verdict line, see $$log"; tail -n 5 $$log | sed 's/^/    /'; \
	            errors="$$errors $$seed";; \
	    esac; \
	done; \
	if [ -n "$$errors" ]; then verdict=ERROR; elif [ -n "$$failed" ]; then verdict=FAIL; else verdict=PASS; fi; \
	echo $$verdict > $(CDC_WORK)/verdict; \
	echo "CDC verdict on $(REV_RTL), $(CDC_SYNC) synchronizer model: $$verdict$${failed:+ (failing seeds:$$failed)}$${errors:+ (seeds in error:$$errors)}"; \
	test $$verdict = PASS

# Expect the second revision to fail and the third, where its sources exist, to pass
# The third revision is held to its own bounds: one more clk flop in each
# request synchronizer makes core register reads ready in s+6 to s+8, and the
# core's copy equal MODE 9 pclk cycles after an APB reset's release.
CDC_THIRD_BOUNDS := CDC_READ_LEAST=6 CDC_READ_MOST=8 CDC_COPY_PCLK=9

cdc-test-expect: eco-source
	@status=0; \
	$(MAKE) --no-print-directory cdc-test REV_RTL=$(ECO_SOURCE)/rtl CDC_SYNC=late; \
	verdict=$$(cat $(call cdc_work,$(ECO_SOURCE)/rtl,late)/verdict 2>/dev/null); \
	if [ "$$verdict" = FAIL ]; then echo "Second revision: FAIL, as expected"; \
	else echo "Second revision: expected FAIL, got $${verdict:-no verdict}"; status=1; fi; \
	if [ -d build/eco2/src/rtl ]; then \
	    $(MAKE) --no-print-directory cdc-test REV_RTL=build/eco2/src/rtl CDC_SYNC=late $(CDC_THIRD_BOUNDS); \
	    verdict=$$(cat $(call cdc_work,build/eco2/src/rtl,late)/verdict 2>/dev/null); \
	    if [ "$$verdict" = PASS ]; then echo "Third revision: PASS, as expected"; \
	    else echo "Third revision: expected PASS, got $${verdict:-no verdict}"; status=1; fi; \
	else echo "Third revision: not tested, build/eco2/src/rtl does not exist"; fi; \
	exit $$status
