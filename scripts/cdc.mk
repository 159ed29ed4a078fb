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

# Expect the base and second revisions to fail and the ordered base and third
# revision to pass
# The revisions with ordered requests are held to their own bounds: one more
# clk flop in each request synchronizer makes core register reads ready in s+6
# to s+8, and the core's copy equal MODE 9 pclk cycles after an APB reset's
# release. Every revision's sources are made first, so a revision whose
# sources cannot be made stops the test.
CDC_ORDERED_BOUNDS := CDC_READ_LEAST=6 CDC_READ_MOST=8 CDC_COPY_PCLK=9
CDC_EXPECTED = base:rtl:FAIL second:$(ECO_SOURCE)/rtl:FAIL ordered:$(ORDERED_SOURCE)/rtl:PASS third:$(ECO2_SOURCE)/rtl:PASS

cdc-test-expect: eco-source eco2-source ordered-source
	@status=0; \
	for entry in $(CDC_EXPECTED); do \
	    name=$${entry%%:*}; rest=$${entry#*:}; folder=$${rest%%:*}; expected=$${rest#*:}; \
	    bounds=""; [ $$expected = PASS ] && bounds="$(CDC_ORDERED_BOUNDS)"; \
	    echo "== $$name revision, $$folder, expected $$expected"; \
	    work=$${folder#build/}; work=build/cdc/$$(echo $${work%/} | tr / _)_late; \
	    $(MAKE) --no-print-directory cdc-test REV_RTL=$$folder CDC_SYNC=late $$bounds; \
	    verdict=$$(cat $$work/verdict 2>/dev/null); \
	    if [ "$$verdict" = $$expected ]; then echo "$$name revision: $$verdict, as expected"; \
	    else echo "$$name revision: expected $$expected, got $${verdict:-no verdict}"; status=1; fi; \
	done; \
	exit $$status
