PHYS_OUT      ?= build/phys
PHYS_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
PHYS_OPENROAD  = openroad -no_init -no_splash -threads 4 -exit
PHYS_STA       = sta -no_init -threads 4 -exit

# DATABASES
PHYS_PART_BASE ?= build/obr_part/results/asap7/obr_part/base
PHYS_TOP_BASE  ?= build/obr_top/results/asap7/obr_top/base
PHYS_PART_PLACED ?= $(PHYS_PART_BASE)/3_place.odb
PHYS_PART_ODB    ?= $(PHYS_PART_BASE)/6_final.odb
PHYS_PART_SPEF   ?= $(PHYS_PART_BASE)/6_final.spef
PHYS_PART_V      ?= $(PHYS_PART_BASE)/6_final.v
PHYS_TOP_ODB     ?= $(PHYS_TOP_BASE)/6_final.odb
PHYS_TOP_SPEF    ?= $(PHYS_TOP_BASE)/6_final.spef
PHYS_TOP_V       ?= $(PHYS_TOP_BASE)/6_final.v

# LIBRARIES
# The platform's files for every threshold voltage of a corner, and the
# SRAMs' typical views
phys_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,\
	$(PHYS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(PHYS_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PHYS_PLATFORM)/lib/NLDM/fakeram_256x64.lib
PHYS_LIBS_slow    = $(call phys_libs,SS)
PHYS_LIBS_fast    = $(call phys_libs,FF)
PHYS_LIBS_typical = $(call phys_libs,TT)

# A check passes only on its own PASS line with no FAIL line. A crash or a
# missing report leaves neither, and fails.
define phys_verdict
	@grep -q '^PASS ' $(1) && ! grep -q '^FAIL ' $(1) || { echo "FAIL $(2): see $(1)"; exit 1; }
endef

.PHONY: phys phys-util phys-slvt phys-clock phys-ir flat-timing phys-selftest

# The IR check reads the activity that the two activity runs write.
phys: phys-util phys-slvt phys-clock phys-activity-part phys-activity-top phys-ir flat-timing

# UTILIZATION
# The plan sizes the partition's outline as placed.
PHYS_UTIL_ODB    ?= $(PHYS_PART_PLACED)
PHYS_UTIL_TARGET ?= 54

phys-util:
	@mkdir -p $(PHYS_OUT)
	@PHYS_ODB=$(PHYS_UTIL_ODB) PHYS_UTIL_TARGET=$(PHYS_UTIL_TARGET) \
	  $(PHYS_OPENROAD) scripts/phys/utilization.tcl > $(PHYS_OUT)/util.log 2>&1 || true
	@grep -E '^(  |PASS|FAIL|\[ERROR)' $(PHYS_OUT)/util.log || true
	$(call phys_verdict,$(PHYS_OUT)/util.log,utilization)

# SLVT SHARE
PHYS_SLVT_PART    ?= $(PHYS_PART_ODB)
PHYS_SLVT_TOP     ?= $(PHYS_TOP_ODB)
PHYS_SLVT_CEILING ?= 32

phys-slvt:
	@mkdir -p $(PHYS_OUT)
	@PHYS_PART_ODB=$(PHYS_SLVT_PART) PHYS_TOP_ODB=$(PHYS_SLVT_TOP) PHYS_SLVT_CEILING=$(PHYS_SLVT_CEILING) \
	  $(PHYS_OPENROAD) scripts/phys/slvt.tcl > $(PHYS_OUT)/slvt.log 2>&1 || true
	@grep -E '^(  |[a-z]+:|PASS|FAIL|\[ERROR)' $(PHYS_OUT)/slvt.log || true
	$(call phys_verdict,$(PHYS_OUT)/slvt.log,slvt)

# CLOCK LATENCY AND SKEW
# The top's run takes each partition's internal insertion from the clock
# tree arcs of the partition's view at the same corner.
PHYS_PART_SDC  ?= flow/constraints/obr_part.sdc
PHYS_TOP_SDC   ?= flow/constraints/obr_top.sdc
PHYS_PART_VIEWS ?= build/obr_part
PHYS_CLOCK_PART ?= $(PHYS_PART_ODB)
PHYS_CLOCK_PART_SPEF ?= $(PHYS_PART_SPEF)
PHYS_CLOCK_TOP ?= $(PHYS_TOP_ODB)
PHYS_CLOCK_TOP_SPEF ?= $(PHYS_TOP_SPEF)
PHYS_CLOCK_LEVELS ?= part top

# level, corner, database, SPEF, SDC, clocks, views with clock tree arcs, extra Liberty
define phys_clock_run
	@PHYS_ODB=$(3) PHYS_SPEF=$(4) PHYS_SDC=$(5) PHYS_CLOCKS="$(6)" PHYS_CORNER=$(2) \
	  PHYS_LIBS="$(PHYS_LIBS_$(2)) $(8)" PHYS_INNER="$(7)" PHYS_PLATFORM=$(PHYS_PLATFORM) \
	  $(PHYS_OPENROAD) scripts/phys/clock_skew.tcl > $(PHYS_OUT)/clock/$(1).$(2).log 2>&1 || true
	@sed -n '/^Clock latency/,$$p' $(PHYS_OUT)/clock/$(1).$(2).log | grep -v -E '^(\[|PASS|FAIL)' || true
	@grep -E '^(PASS|FAIL)' $(PHYS_OUT)/clock/$(1).$(2).log || echo "FAIL clock $(1) $(2): no verdict"

endef

phys-clock:
	@rm -rf $(PHYS_OUT)/clock && mkdir -p $(PHYS_OUT)/clock
	$(foreach corner,slow fast,$(if $(filter part,$(PHYS_CLOCK_LEVELS)),$(call phys_clock_run,part,$(corner),$(PHYS_CLOCK_PART),$(PHYS_CLOCK_PART_SPEF),$(PHYS_PART_SDC),clk_core,,)))
	$(foreach corner,slow fast,$(if $(filter top,$(PHYS_CLOCK_LEVELS)),$(call phys_clock_run,top,$(corner),$(PHYS_CLOCK_TOP),$(PHYS_CLOCK_TOP_SPEF),$(PHYS_TOP_SDC),clk_core clk_apb,obr_part $(PHYS_PART_VIEWS)/obr_part_$(corner).lib clk_core,$(PHYS_PART_VIEWS)/obr_part_$(corner).lib)))
	@for log in $(foreach level,$(PHYS_CLOCK_LEVELS),$(foreach corner,slow fast,$(PHYS_OUT)/clock/$(level).$(corner).log)); do \
	  grep -q '^PASS ' $$log && ! grep -q '^FAIL ' $$log || { echo "FAIL clock: see $$log"; exit 1; }; \
	done

# IR DROP
# Power is taken at the typical corner, as for sign-off's own figure. The
# budgets are the specification's shares of 3% at 1.25 times peak load.
PHYS_IR_VOLTAGE     ?= 0.7
PHYS_IR_PART        ?= $(PHYS_PART_ODB)
PHYS_IR_PART_SPEF   ?= $(PHYS_PART_SPEF)
PHYS_IR_TOP         ?= $(PHYS_TOP_ODB)
PHYS_IR_TOP_SPEF    ?= $(PHYS_TOP_SPEF)
PHYS_PART_ACTIVITY  ?= $(PHYS_OUT)/activity/part/activity.saif
PHYS_TOP_ACTIVITY   ?= $(PHYS_OUT)/activity/top/activity.saif
PHYS_PART_SCOPE     ?= phys_activity_tb/bench/dut
PHYS_TOP_SCOPE      ?= phys_activity_tb/bench/dut
PHYS_BUMP_MAP       ?= flow/obr_top/bumps.toml
PHYS_PART_FEEDS     ?=
PHYS_FEED_SIZE      ?= 1
PHYS_IR_LEVELS      ?= part top
# The workload must reach 95% of the pins, as for sign-off's own power figure.
PHYS_MIN_ANNOTATION ?= 95

# level, database, SPEF, SDC, rails, budget, activity, scope, macro loads, feed map, extra Liberty
define phys_ir_run
	@rm -rf $(PHYS_OUT)/ir/$(1) $(PHYS_OUT)/ir/$(1).log && mkdir -p $(PHYS_OUT)/ir
	@PHYS_ODB=$(2) PHYS_SPEF=$(3) PHYS_SDC=$(4) PHYS_NETS="$(5)" PHYS_IR_BUDGET=$(6) \
	  PHYS_ACTIVITY="$(7)" PHYS_SCOPE=$(8) PHYS_MACRO_MW="$(9)" PHYS_FEEDS="$(10)" PHYS_FEED_SIZE=$(PHYS_FEED_SIZE) PHYS_MIN_ANNOTATION=$(PHYS_MIN_ANNOTATION) \
	  PHYS_LIBS="$(PHYS_LIBS_typical) $(11)" PHYS_VOLTAGE=$(PHYS_IR_VOLTAGE) PHYS_PLATFORM=$(PHYS_PLATFORM) \
	  PHYS_OUT=$(PHYS_OUT)/ir/$(1) $(PHYS_OPENROAD) scripts/phys/ir_drop.tcl > $(PHYS_OUT)/ir/$(1).log 2>&1 || true
	@grep -E '^(Power |PASS|FAIL|\[ERROR)' $(PHYS_OUT)/ir/$(1).log || echo "FAIL ir $(1): no verdict"

endef

# The top takes each partition's power from the partition's own run.
phys-ir:
	$(if $(filter part,$(PHYS_IR_LEVELS)),$(call phys_ir_run,part,$(PHYS_IR_PART),$(PHYS_IR_PART_SPEF),$(PHYS_PART_SDC),VDD,0.75,$(PHYS_PART_ACTIVITY),$(PHYS_PART_SCOPE),fakeram_256x128 1.5 fakeram_256x64 1.0,$(PHYS_PART_FEEDS),))
	$(if $(filter top,$(PHYS_IR_LEVELS)),$(call phys_ir_run,top,$(PHYS_IR_TOP),$(PHYS_IR_TOP_SPEF),$(PHYS_TOP_SDC),VDD VDD_SW,2.25,$(PHYS_TOP_ACTIVITY),$(PHYS_TOP_SCOPE),obr_part $$(cat $(PHYS_OUT)/ir/part/power_mw 2>/dev/null || echo missing),$(PHYS_BUMP_MAP),$(PHYS_PART_VIEWS)/obr_part_typical.lib))
	@for level in $(PHYS_IR_LEVELS); do \
	  log=$(PHYS_OUT)/ir/$$level.log; \
	  grep -q '^PASS ' $$log && ! grep -q '^FAIL ' $$log || { echo "FAIL ir: see $$log"; exit 1; }; \
	done

# FLAT TIMING
# One sta session for each mode and corner, on the netlists and the
# extraction of each level's sign-off run, the slow corner's parasitics for
# the slow libraries and the fast corner's for the fast ones. For a
# development run on placed netlists, set FLAT_TOP_SPEF and FLAT_PART_SPEF
# empty; that run fails.
FLAT_OUT          ?= $(PHYS_OUT)/flat
FLAT_TOP_NETLIST  ?= build/signoff/obr_top/layout/final.v
FLAT_PART_NETLIST ?= build/signoff/obr_part/layout/final.v
FLAT_TOP_SPEF     ?= build/signoff/obr_top/parasitics/CORNER.spef
FLAT_PART_SPEF    ?= build/signoff/obr_part/parasitics/CORNER.spef
FLAT_EXTRACTION_slow = SS
FLAT_EXTRACTION_fast = FF
FLAT_PATHS        ?= 20
FLAT_ENDPOINTS    ?= 2000
FLAT_SDC_func     ?= flow/constraints/obr_top.sdc
FLAT_SDC_shift    ?= flow/constraints/obr_top_shift.sdc

define flat_run
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_LIBS="$(PHYS_LIBS_$(2))" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	  FLAT_TOP_SPEF="$(subst CORNER,$(FLAT_EXTRACTION_$(2)),$(FLAT_TOP_SPEF))" \
	  FLAT_PART_SPEF="$(subst CORNER,$(FLAT_EXTRACTION_$(2)),$(FLAT_PART_SPEF))" \
	  FLAT_PATHS=$(FLAT_PATHS) FLAT_ENDPOINTS=$(FLAT_ENDPOINTS) FLAT_REPORTS=$(FLAT_OUT) \
	  $(PHYS_STA) scripts/flat/flat_timing.tcl > $(FLAT_OUT)/$(1).$(2).log 2>&1 || true
	@grep -E '^(Linked|Worst setup|  m(ax|in):|PASS|FAIL|Error)' $(FLAT_OUT)/$(1).$(2).log || echo "FAIL flat $(1) $(2): no verdict"

endef

flat-timing:
	@rm -rf $(FLAT_OUT) && mkdir -p $(FLAT_OUT)
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_run,$(mode),$(corner))))
	@for log in $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_OUT)/$(mode).$(corner).log)); do \
	  grep -q '^PASS ' $$log && ! grep -q '^FAIL ' $$log || { echo "FAIL flat timing: see $$log"; exit 1; }; \
	done

# SELF-TEST
# Each check runs on a bad input and must fail for that input's reason. The
# bad databases are written from the real ones into the self-test folder, and
# the partial activity is the workload's without the nets and cells that
# synthesis named, as Verilator writes it without --trace-underscore.
PHYS_SELFTEST       ?= $(PHYS_OUT)/selftest
PHYS_SELFTEST_PLACED ?= $(PHYS_PART_PLACED)
PHYS_SELFTEST_ROUTED ?= $(PHYS_CLOCK_PART)
PHYS_SELFTEST_IR    ?= $(PHYS_IR_PART)
PHYS_SELFTEST_SAIF  ?= $(PHYS_PART_ACTIVITY)

# kind, source database
define phys_bad_odb
	@PHYS_BAD_KIND=$(1) PHYS_SOURCE_ODB=$(2) PHYS_BAD_ODB=$(PHYS_SELFTEST)/$(1).odb \
	  $(PHYS_OPENROAD) scripts/phys/bad_inputs.tcl > $(PHYS_SELFTEST)/$(1).odb.log 2>&1 || \
	  { echo "phys-selftest: could not write the bad $(1) database, see $(PHYS_SELFTEST)/$(1).odb.log"; exit 1; }
endef

# label, check, make arguments, the failure that must be seen
define phys_expect_fail
	@if $(MAKE) --no-print-directory $(2) $(3) PHYS_OUT=$(PHYS_SELFTEST)/$(1) > $(PHYS_SELFTEST)/$(1).log 2>&1; then \
	  echo "phys-selftest: $(2) passed a bad input ($(1))"; exit 1; \
	fi
	@grep -E -q '$(4)' $(PHYS_SELFTEST)/$(1).log || \
	  { echo "phys-selftest: $(2) failed, but not for the bad input, see $(PHYS_SELFTEST)/$(1).log"; exit 1; }
	@echo "phys-selftest: $(2) fails on $(1) as it must:"; grep -E '$(4)' $(PHYS_SELFTEST)/$(1).log | sed 's/^/  /'

endef

phys-selftest:
	@rm -rf $(PHYS_SELFTEST) && mkdir -p $(PHYS_SELFTEST)
	$(call phys_bad_odb,util,$(PHYS_SELFTEST_PLACED))
	$(call phys_expect_fail,half_cells,phys-util,PHYS_UTIL_ODB=$(PHYS_SELFTEST)/util.odb,^FAIL utilization .* outside)
	$(call phys_bad_odb,slvt,$(PHYS_SELFTEST_PLACED))
	$(call phys_expect_fail,all_slvt,phys-slvt,PHYS_SLVT_PART=$(PHYS_SELFTEST)/slvt.odb,^FAIL slvt partition .* above)
	$(call phys_bad_odb,clock,$(PHYS_SELFTEST_ROUTED))
	$(call phys_expect_fail,unclocked,phys-clock,PHYS_CLOCK_LEVELS=part PHYS_CLOCK_PART=$(PHYS_SELFTEST)/clock.odb,^FAIL clock .* without a clock arrival)
	$(call phys_expect_fail,one_feed,phys-ir,PHYS_IR_LEVELS=part PHYS_IR_PART=$(PHYS_SELFTEST_IR) PHYS_PART_ACTIVITY=$(PHYS_SELFTEST_SAIF) PHYS_PART_FEEDS=tests/cases/phys_one_feed.toml,^FAIL ir VDD .* over the budget)
	@test -f $(PHYS_SELFTEST_SAIF) || { echo "phys-selftest: no activity at $(PHYS_SELFTEST_SAIF)"; exit 1; }
	awk '/^ +\(_[0-9]+_ / { next } /^    \(INSTANCE _[0-9]+_/ { skip = 1 } !skip { print } skip && /^    \)$$/ { skip = 0 }' \
	  $(PHYS_SELFTEST_SAIF) > $(PHYS_SELFTEST)/partial.saif
	$(call phys_expect_fail,partial_activity,phys-ir,PHYS_IR_LEVELS=part PHYS_IR_PART=$(PHYS_SELFTEST_IR) PHYS_PART_ACTIVITY=$(PHYS_SELFTEST)/partial.saif,^FAIL ir: the activity covers)
	$(call phys_expect_fail,missing_netlist,flat-timing,FLAT_PART_NETLIST=$(PHYS_SELFTEST)/missing.v,^FAIL flat .* FLAT_PART_NETLIST .* does not exist)
	$(call phys_expect_fail,no_partition_nets,flat-timing,FLAT_PART_SPEF=tests/cases/flat_no_nets.spef,^FAIL flat .* drivers with loads have no parasitics)
	@echo "phys-selftest: every check fails on its bad input"

# PLACED NETLISTS
# Until the final netlists exist, flat timing can be tried on netlists
# written from the placed databases, without parasitics. Such a run always
# fails, and its figures are no sign-off figures:
#   make flat-placed-netlists
#   make flat-timing FLAT_TOP_NETLIST=build/phys/placed/obr_top.v \
#     FLAT_PART_NETLIST=build/phys/placed/obr_part.v FLAT_TOP_SPEF= FLAT_PART_SPEF=
FLAT_PLACED_PART ?= $(PHYS_PART_PLACED)
FLAT_PLACED_TOP  ?= $(PHYS_TOP_BASE)/3_place.odb

.PHONY: flat-placed-netlists
flat-placed-netlists:
	@mkdir -p $(PHYS_OUT)/placed
	FLAT_ODB=$(FLAT_PLACED_PART) FLAT_NETLIST=$(PHYS_OUT)/placed/obr_part.v \
	  $(PHYS_OPENROAD) scripts/flat/placed_netlist.tcl > $(PHYS_OUT)/placed/obr_part.log 2>&1
	FLAT_ODB=$(FLAT_PLACED_TOP) FLAT_NETLIST=$(PHYS_OUT)/placed/obr_top.v \
	  $(PHYS_OPENROAD) scripts/flat/placed_netlist.tcl > $(PHYS_OUT)/placed/obr_top.log 2>&1

# WORKLOAD ACTIVITY
# The bench's workload run on a netlist, dumped as SAIF over the bench's
# measured window, for the IR check. Verilator takes the kit's
# combinational models for every threshold voltage and the project's own
# sequential models.
PHYS_ACTIVITY_OUT  ?= $(PHYS_OUT)/activity
PHYS_CELL_MODELS   ?= $(PHYS_PLATFORM)/verilog/stdcell
PHYS_ACTIVITY_PART ?= $(PHYS_PART_V)

$(PHYS_ACTIVITY_OUT)/cells.v: scripts/phys/seq_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/phys/seq_models.tcl > $@.new
	for flavor in L R SL; do \
	  for file in $(filter-out %/asap7sc7p5t_SEQ_RVT_TT_220101.v,$(wildcard $(PHYS_CELL_MODELS)/asap7sc7p5t_*.v)); do \
	    awk -v flavor=$$flavor '/^primitive/ { skip = 1 } \
	      !skip { if ($$1 == "module") sub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavor); print } \
	      /^endprimitive/ { skip = 0 }' $$file; \
	  done; \
	done >> $@.new
	mv $@.new $@

# level, bench, window flag, netlist, other sources
define phys_activity_run
	@test -f $(4) || { echo "FAIL activity $(1): no netlist at $(4)"; exit 1; }
	rm -rf $(PHYS_ACTIVITY_OUT)/$(1) && mkdir -p $(PHYS_ACTIVITY_OUT)/$(1)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --trace-saif --trace-underscore \
	  --timescale 1ns/1ps -DBENCH=$(2) -DWINDOW=bench.$(3) --top-module phys_activity_tb \
	  -Mdir $(PHYS_ACTIVITY_OUT)/$(1)/obj -o phys_activity \
	  scripts/phys/activity_tb.sv tb/$(2).sv $(4) $(5) sim/fakeram_256x128.v sim/fakeram_256x64.v \
	  $(PHYS_ACTIVITY_OUT)/cells.v > $(PHYS_ACTIVITY_OUT)/$(1)/build.log 2>&1
	$(PHYS_ACTIVITY_OUT)/$(1)/obj/phys_activity +test=workload +saif=$(PHYS_ACTIVITY_OUT)/$(1)/activity.saif \
	  > $(PHYS_ACTIVITY_OUT)/$(1)/run.log 2>&1
	@grep '^ACTIVITY' $(PHYS_ACTIVITY_OUT)/$(1)/run.log
	@# Verilator counts the duration from time zero and the toggles from the
	@# dump's start, so the duration is set to the window's length.
	window=$$(awk '/^ACTIVITY/ { print $$NF }' $(PHYS_ACTIVITY_OUT)/$(1)/run.log); \
	  test -n "$$window" && sed -i "s/^(DURATION [0-9]*)/(DURATION $$window)/" $(PHYS_ACTIVITY_OUT)/$(1)/activity.saif
	@# Package scopes come as top instances of their own, which read_saif
	@# does not take.
	awk '/^ \(INSTANCE / { skip = ($$2 != "phys_activity_tb") } !skip { print } /^ \)$$/ { skip = 0 }' \
	  $(PHYS_ACTIVITY_OUT)/$(1)/activity.saif > $(PHYS_ACTIVITY_OUT)/$(1)/activity.saif.new
	mv $(PHYS_ACTIVITY_OUT)/$(1)/activity.saif.new $(PHYS_ACTIVITY_OUT)/$(1)/activity.saif
	@grep -m1 '^(DURATION' $(PHYS_ACTIVITY_OUT)/$(1)/activity.saif
endef

# The top's run simulates its partitions from their RTL, since their power
# comes from the partition's own run.
PHYS_ACTIVITY_TOP ?= $(PHYS_TOP_V)
PHYS_PART_RTL      = rtl/part/obr_pkg.sv $(filter-out %/obr_pkg.sv,$(sort $(wildcard rtl/part/*.sv))) \
	$(sort $(wildcard rtl/lib/obr_sram_*.sv))

.PHONY: phys-activity-part phys-activity-top
phys-activity-part: $(PHYS_ACTIVITY_OUT)/cells.v
	$(call phys_activity_run,part,obr_part_tb,mark_open,$(PHYS_ACTIVITY_PART),)

phys-activity-top: $(PHYS_ACTIVITY_OUT)/cells.v
	$(call phys_activity_run,top,obr_top_tb,measuring,$(PHYS_ACTIVITY_TOP),$(PHYS_PART_RTL))
