NUM_THREADS ?= 4
LEVEL ?= fcb_port
export NUM_THREADS
export QT_QPA_PLATFORM ?= offscreen

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:
.NOTINTERMEDIATE: build/%.sum

OPENROAD ?= openroad -no_init -no_splash -exit
YOSYS ?= yosys -q
PARTITION := fcb_port
TOP := scupper_fcb

design_files = $(shell python3 -c "import glob, json; print(' '.join(name for pattern in json.load(open('designs/$(1).json'))['files'] for name in sorted(glob.glob(pattern))))")
common = flow/common/platform.tcl flow/common/open.tcl flow/common/checks.tcl flow/$(1).cfg.tcl
# the top level's own steps, which the partition's stages do not read
top_steps = $(if $(filter $(TOP),$(1)),flow/common/top.tcl)
# the partition's own tree steps, which the top's stages do not read
port_steps = $(if $(filter $(PARTITION),$(1)),flow/common/port_tree.tcl)

# each stage in its own session, logged under build/LEVEL/logs
define run_stage
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(2)"
	@LEVEL=$(1) $(OPENROAD) flow/$(2).tcl > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(2).log; echo "$(1): $(2) failed, see build/$(1)/logs/$(2).log"; exit 1; }
	@grep -E '^(floorplan|pins|scan|macros|supplies|constraints|clock|saved|wrote|route|picture|eco_vt|eco_late):' build/$(1)/logs/$(2).log || true
endef

.PHONY: all ci $(PARTITION) $(TOP) synth scan floorplan tap pdn place place_dp cts cts_repair shift_hold grt grt_shift route eco eco_shift eco_route eco_vt eco_late final gds views report check_floorplan clean_level
all: $(PARTITION) $(TOP)

$(PARTITION): build/$(PARTITION)/6_final.gds $$(call level_views_all,$(PARTITION)) runs/$(PARTITION)_layout.png
$(TOP): build/$(TOP)/6_final.gds $$(call level_views_all,$(TOP)) runs/$(TOP)_layout.png runs/$(TOP)_layout_small.png

# stages of LEVEL, as far as each one
synth: build/$(LEVEL)/1_synth.v
scan: build/$(LEVEL)/1_synth.odb
floorplan: build/$(LEVEL)/2_1_floorplan.odb
tap: build/$(LEVEL)/2_2_taps.odb
pdn: build/$(LEVEL)/2_floorplan.odb
place: build/$(LEVEL)/3_place.odb
place_dp: build/$(LEVEL)/3_place_dp.odb
cts: build/$(LEVEL)/4_1_cts.odb
cts_repair: build/$(LEVEL)/4_2_repair.odb
shift_hold: build/$(LEVEL)/4_cts.odb
grt: build/$(LEVEL)/5_1_grt_func.odb
grt_shift: build/$(LEVEL)/5_1_grt.odb
route: build/$(LEVEL)/5_route.odb
eco: build/$(LEVEL)/5_2_eco_func.odb
eco_shift: build/$(LEVEL)/5_2_eco_shift.odb
eco_route: build/$(LEVEL)/5_2_eco.odb
eco_vt: build/$(LEVEL)/5_3_eco.odb
eco_late: build/$(LEVEL)/5_4_eco.odb
final: build/$(LEVEL)/6_final.odb
gds: build/$(LEVEL)/6_final.gds
views: build/$(LEVEL)/views/$(LEVEL).lef
report: runs/$(LEVEL)_layout.png

# Each stage depends on a stamp of its sources' content, which is rewritten only when that content changes.
# A fresh checkout beside a kept build folder then redoes only the stages whose inputs really changed.
sources_synth = designs/$(1).json flow/synth.tcl $(call common,$(1)) $(call design_files,$(1))
sources_scan = flow/scan.tcl flow/common/scan.tcl $(call common,$(1))
sources_floorplan = flow/floorplan.tcl flow/common/floorplan.tcl $(call common,$(1))
sources_tap = flow/tap.tcl $(call common,$(1))
sources_pdn = flow/pdn.tcl $(call common,$(1))
# the top's placement steps beside its partition row
top_place = $(if $(filter $(TOP),$(1)),flow/common/top_place.tcl)
sources_place = flow/place.tcl $(call top_place,$(1)) constraints/$(1).func.sdc $(call common,$(1))
sources_place_dp = flow/place_dp.tcl flow/common/report.tcl constraints/$(1).func.sdc $(call common,$(1))
# the partition's register latency behind its clock pins, which the top's tree stages balance to
top_latency = $(if $(filter $(TOP),$(1)),build/$(PARTITION)/clock_latency.tcl)
sources_cts = flow/cts.tcl flow/common/clock_mux.tcl $(call top_steps,$(1)) $(call top_latency,$(1)) $(call port_steps,$(1)) constraints/$(1).func.sdc $(call common,$(1))
sources_cts_repair = flow/cts_repair.tcl flow/common/report.tcl flow/common/mirror.tcl constraints/$(1).func.sdc $(call common,$(1))
sources_shift_hold = flow/shift_hold.tcl flow/common/report.tcl $(call top_steps,$(1)) $(call top_latency,$(1)) constraints/$(1).shift.sdc $(call common,$(1))
sources_grt = flow/grt.tcl flow/common/report.tcl $(call top_steps,$(1)) constraints/$(1).func.sdc $(call common,$(1))
sources_grt_shift = flow/grt_shift.tcl flow/common/report.tcl constraints/$(1).shift.sdc $(call common,$(1))
sources_route = flow/route.tcl $(call common,$(1))
sources_eco = flow/eco.tcl flow/common/eco.tcl flow/common/report.tcl $(call top_steps,$(1)) $(call top_latency,$(1)) constraints/$(1).func.sdc $(call common,$(1))
sources_eco_shift = flow/eco_shift.tcl flow/common/eco.tcl flow/common/report.tcl constraints/$(1).shift.sdc $(call common,$(1))
sources_eco_route = flow/eco_route.tcl flow/common/eco.tcl flow/common/report.tcl constraints/$(1).func.sdc $(call common,$(1))
sources_eco_vt = flow/eco_vt.tcl flow/common/report.tcl constraints/$(1).func.sdc $(call common,$(1))
sources_eco_late = flow/eco_late.tcl flow/common/eco.tcl flow/common/report.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc \
  $(call common,$(1))
sources_final = flow/final.tcl flow/common/report.tcl constraints/$(1).func.sdc $(call common,$(1))
sources_gds = flow/gds.sh $(call common,$(1))
sources_report = flow/report.tcl flow/common/report.tcl $(call common,$(1))
sources_views = flow/views.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(call common,$(1))

build/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(call sources_$(basename $(notdir $@)),$(word 2,$(subst /, ,$@))); \
	  $(if $(filter views report,$(basename $(notdir $@))),echo "from $(FLOW_TO)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:
.PHONY: FORCE

build/%/1_synth.v: build/%/stamps/synth.sum
	@mkdir -p build/$*/logs
	@echo "$*: synth"
	@LEVEL=$* $(YOSYS) -l build/$*/logs/synth.log -c flow/synth.tcl > /dev/null \
	  || { tail -n 30 build/$*/logs/synth.log; exit 1; }
	@cat build/$*/reports/synth_cells.txt

build/%/1_synth.odb: build/%/1_synth.v build/%/stamps/scan.sum
	$(call run_stage,$*,scan)

build/%/2_1_floorplan.odb: build/%/1_synth.odb build/%/stamps/floorplan.sum
	$(call run_stage,$*,floorplan)

build/%/2_2_taps.odb: build/%/2_1_floorplan.odb build/%/stamps/tap.sum
	$(call run_stage,$*,tap)

build/%/2_floorplan.odb: build/%/2_2_taps.odb build/%/stamps/pdn.sum
	$(call run_stage,$*,pdn)

build/%/3_place.odb: build/%/2_floorplan.odb build/%/stamps/place.sum
	$(call run_stage,$*,place)

build/%/3_place_dp.odb: build/%/3_place.odb build/%/stamps/place_dp.sum
	$(call run_stage,$*,place_dp)

build/%/4_1_cts.odb: build/%/3_place_dp.odb build/%/stamps/cts.sum
	$(call run_stage,$*,cts)

build/%/4_2_repair.odb: build/%/4_1_cts.odb build/%/stamps/cts_repair.sum
	$(call run_stage,$*,cts_repair)

build/%/4_cts.odb: build/%/4_2_repair.odb build/%/stamps/shift_hold.sum
	$(call run_stage,$*,shift_hold)

build/%/5_1_grt_func.odb: build/%/4_cts.odb build/%/stamps/grt.sum
	$(call run_stage,$*,grt)

build/%/5_1_grt.odb: build/%/5_1_grt_func.odb build/%/stamps/grt_shift.sum
	$(call run_stage,$*,grt_shift)

build/%/5_route.odb: build/%/5_1_grt.odb build/%/stamps/route.sum
	$(call run_stage,$*,route)

build/%/5_2_eco_func.odb: build/%/5_route.odb build/%/stamps/eco.sum
	$(call run_stage,$*,eco)

build/%/5_2_eco_shift.odb: build/%/5_2_eco_func.odb build/%/stamps/eco_shift.sum
	$(call run_stage,$*,eco_shift)

build/%/5_2_eco.odb: build/%/5_2_eco_shift.odb build/%/stamps/eco_route.sum
	$(call run_stage,$*,eco_route)

build/%/5_3_eco.odb: build/%/5_2_eco.odb build/%/stamps/eco_vt.sum
	$(call run_stage,$*,eco_vt)

build/%/5_4_eco.odb: build/%/5_3_eco.odb build/%/stamps/eco_late.sum
	$(call run_stage,$*,eco_late)

build/%/6_final.odb: build/%/5_4_eco.odb build/%/stamps/final.sum
	$(call run_stage,$*,final)

# the final stage writes its netlist and parasitics with the database
build/%/6_final.v build/%/6_final.spef: build/%/6_final.odb ;

# the stream of the final layout: the DEF with the kit's cells, and a top's partitions
build/%/6_final.gds: build/%/6_final.odb build/%/stamps/gds.sum
	@echo "$*: gds"
	@LEVEL=$* bash flow/gds.sh > build/$*/logs/gds.log 2>&1 || { tail -n 30 build/$*/logs/gds.log; exit 1; }
build/$(TOP)/6_final.gds: build/$(PARTITION)/6_final.gds

runs/%_layout.png: build/%/$$(report_db) build/%/stamps/report.sum
	$(call run_stage,$*,report)

# The partition's views and each level's pictures come from its final database. CI, which stops at placement,
# makes them from the placed database (FLOW_TO=place), the views with a tree built in the session.
FLOW_TO ?= final
export FLOW_TO
view_db = $(if $(filter place,$(FLOW_TO)),3_place_dp.odb,6_final.odb)
report_db = $(if $(filter place,$(FLOW_TO)),3_place_dp.odb,6_final.odb)

# Each level's abstract with its slow functional view, then the other views, each in a session of its own
# corner. The partition's are the top's macro views; the top's are the hand-off to chip integration.
corner_of = $(if $(filter ss,$(1)),slow,$(if $(filter ff,$(1)),fast,typical))
# a top's view of a mode and corner reads the partition's view of the same
partition_view = $(if $(filter $(TOP),$(1)),build/$(PARTITION)/views/$(PARTITION)_$(2)_%.lib)
define level_views
build/$(1)/views/$(1).lef: build/$(1)/$$(view_db) build/$(1)/stamps/views.sum
	$$(call run_stage,$(1),views)
build/$(1)/views/$(1)_func_ss.lib: build/$(1)/views/$(1).lef ;
build/$(1)/views/$(1)_func_%.lib: build/$(1)/$$(view_db) build/$(1)/stamps/views.sum $(call partition_view,$(1),func)
	@echo "$(1): views, func mode, corner $$*"
	@LEVEL=$(1) MODE=func CORNER=$$(call corner_of,$$*) $$(OPENROAD) flow/views.tcl > build/$(1)/logs/views_func_$$*.log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/views_func_$$*.log; exit 1; }
build/$(1)/views/$(1)_shift_%.lib: build/$(1)/$$(view_db) build/$(1)/stamps/views.sum $(call partition_view,$(1),shift)
	@echo "$(1): views, shift mode, corner $$*"
	@LEVEL=$(1) MODE=shift CORNER=$$(call corner_of,$$*) $$(OPENROAD) flow/views.tcl > build/$(1)/logs/views_shift_$$*.log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/views_shift_$$*.log; exit 1; }
endef
$(foreach level,$(PARTITION) $(TOP),$(eval $(call level_views,$(level))))
level_views_all = build/$(1)/views/$(1).lef $(foreach corner,tt ff,build/$(1)/views/$(1)_func_$(corner).lib) \
  $(foreach corner,ss ff,build/$(1)/views/$(1)_shift_$(corner).lib)

# The top reads the partition's views from its scan stage on, through a stamp of their content, so that views
# written again the same (after a change to a stage that the partition shares but does not use) leave the top
# as it is.
partition_views = build/$(PARTITION)/views/$(PARTITION).lef build/$(PARTITION)/views/$(PARTITION)_func_ss.lib \
  $(call level_views_all,$(PARTITION))
sources_partition = $(sort $(partition_views))
build/$(TOP)/stamps/partition.sum: $(partition_views)
build/$(TOP)/1_synth.odb: build/$(TOP)/stamps/partition.sum

# The partition's mean core_clk register latency behind its core_clk pin (functional mode) and its scan_clk pin
# (shift mode), from the routed partition at SS, as settings for the top's tree stages.
build/$(PARTITION)/clock_latency.tcl: build/$(PARTITION)/6_final.v build/$(PARTITION)/6_final.spef scripts/partition_latency.tcl \
  constraints/$(PARTITION).func.sdc constraints/$(PARTITION).shift.sdc
	@mkdir -p build/$(PARTITION)/logs
	@echo "$(PARTITION): register latency behind the clock pins"
	@for mode in func shift; do \
	  MODE=$$mode LIST=build/$(PARTITION)/clock_registers.txt OUT=$@.new sta -no_init -no_splash -exit scripts/partition_latency.tcl \
	    > build/$(PARTITION)/logs/clock_latency_$$mode.log 2>&1 || { tail -n 20 build/$(PARTITION)/logs/clock_latency_$$mode.log; exit 1; }; \
	done
	@{ echo "# generated by scripts/partition_latency.tcl from the routed partition (make $@)"; cat $@.new; } > $@
	@rm -f $@.new
	@cat $@
build/$(TOP)/stamps/cts.sum build/$(TOP)/stamps/shift_hold.sum build/$(TOP)/stamps/eco.sum: build/$(PARTITION)/clock_latency.tcl

# The hand-off to chip integration: each level's views from its final database, read back once by the tools
# that consume them, and a manifest. The top's views read the partition's.
handoff_views = $(1).gds $(1).lef $(1).v $(1)_pg.v $(1)_skew_schedule.txt constraints/$(1).func.sdc constraints/$(1).shift.sdc \
  $(foreach mode,func shift,$(foreach corner,ss tt ff,$(1)_$(mode)_$(corner).lib)) $(foreach corner,ss tt ff,$(1)_$(corner).spef)
routed = build/$(1)/6_final.v build/$(1)/6_final.spef $(if $(filter $(TOP),$(1)),build/$(PARTITION)/6_final.v build/$(PARTITION)/6_final.spef)
define level_handoff
build/handoff/$(1)/$(1).gds: build/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
build/handoff/$(1)/$(1).lef: build/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@
build/handoff/$(1)/$(1)_%.lib: build/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
# the kit has one set of extraction rules, so the final stage's extraction serves every corner
build/handoff/$(1)/$(1)_%.spef: build/$(1)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
build/handoff/$(1)/$(1).v build/handoff/$(1)/$(1)_pg.v &: build/$(1)/6_final.odb flow/handoff.tcl
	$$(call run_stage,$(1),handoff)
# the constraints with each file that they source beside them
build/handoff/$(1)/constraints/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
	sed -n 's/^source \(.*\)$$$$/\1/p' $$< | xargs -r -I {} cp {} $$(@D)/
build/checks/$(1)/offsets_%.tsv: $(call routed,$(1)) scripts/clock_offsets.tcl scripts/clock_arrivals.tcl scripts/parasitics.tcl
	@mkdir -p $$(@D) build/$(1)/logs
	@echo "$(1): clock offsets, corner $$*"
	@LEVEL=$(1) CORNER=$$(call corner_of,$$*) OFFSETS=$$@ sta -no_init -no_splash -threads $$(NUM_THREADS) -exit scripts/clock_offsets.tcl \
	  > build/$(1)/logs/offsets_$$*.log 2>&1 || { tail -n 30 build/$(1)/logs/offsets_$$*.log; exit 1; }
build/handoff/$(1)/$(1)_skew_schedule.txt: build/checks/$(1)/offsets_ss.tsv build/checks/$(1)/offsets_ff.tsv scripts/skew_schedule.py
	@mkdir -p $$(@D)
	python3 scripts/skew_schedule.py build/checks/$(1)/offsets_ss.tsv build/checks/$(1)/offsets_ff.tsv > $$@
build/handoff/$(1)/readback.txt: $(addprefix build/handoff/$(1)/,$(call handoff_views,$(1))) \
  scripts/handoff_check.sh scripts/handoff_check.tcl scripts/handoff_gds.py
	bash scripts/handoff_check.sh $(1) | tee $$@
build/handoff/$(1)/manifest.txt: build/handoff/$(1)/readback.txt scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(1) > $$@
	@echo "$(1): hand-off in build/handoff/$(1)"
endef
$(foreach level,$(PARTITION) $(TOP),$(eval $(call level_handoff,$(level))))
build/handoff/$(TOP)/readback.txt: $(foreach mode,func shift,build/handoff/$(PARTITION)/$(PARTITION)_$(mode)_ss.lib) \
  $(foreach corner,tt ff,build/handoff/$(PARTITION)/$(PARTITION)_func_$(corner).lib)

handoff: $(foreach level,$(PARTITION) $(TOP),build/handoff/$(level)/manifest.txt)
skew_schedule: build/handoff/$(LEVEL)/$(LEVEL)_skew_schedule.txt
ifneq ($(filter handoff build/handoff/%,$(MAKECMDGOALS)),)
ifneq ($(FLOW_TO),final)
$(error the hand-off comes from the final databases, not FLOW_TO=$(FLOW_TO))
endif
endif
.PHONY: handoff skew_schedule

# one stage again from its saved predecessor, whatever the dates
do-%:
	$(call run_stage,$(LEVEL),$*)
do-synth:
	@rm -f build/$(LEVEL)/1_synth.v
	@$(MAKE) --no-print-directory build/$(LEVEL)/1_synth.v

# the checks of every landing
ci:
	bash scripts/ci.sh

check_floorplan:
	@LEVEL=$(LEVEL) $(if $(DB),DB=$(DB)) $(OPENROAD) scripts/check_floorplan.tcl

clean_level:
	rm -rf build/$(LEVEL)

# the partition's functional views at every corner, for the top's sign-off configuration
views_all: $(foreach corner,ss tt ff,build/$(PARTITION)/views/$(PARTITION)_func_$(corner).lib)

# the README's small picture of the placed top
runs/$(TOP)_layout_small.png: runs/$(TOP)_layout.png
	convert $< -resize 640x $@

# outside CI: the protocol models, and the four-state reset simulation
model:
	sh model/run.sh

reset_xprop:
	bash scripts/reset_xprop.sh

.PHONY: views_all model reset_xprop

# own checks of the targets that the sign-off command does not measure
# the scan shift simulation of LEVEL's final netlist; NETLIST and PARTITION_NETLIST name others
scan_shift:
	bash scripts/scan_shift.sh $(LEVEL)

# insertion, skew and the useful-skew schedule on the routed netlists (DB= times an earlier database instead),
# and the hold-buffer and SLVT shares with the utilization of the final database
clock_checks:
	@LEVEL=$(LEVEL) $(if $(DB),DB=$(DB) $(OPENROAD),sta -no_init -no_splash -threads $(NUM_THREADS) -exit) scripts/clock_checks.tcl

cell_checks:
	@LEVEL=$(LEVEL) $(if $(DB),DB=$(DB)) $(OPENROAD) scripts/cell_checks.tcl

# every level from its sources to GDS, then the sign-off command and the own checks at both levels
signoff:
	bash scripts/signoff.sh

.PHONY: scan_shift clock_checks cell_checks signoff

# flat timing of the top with its eight partitions, both modes at the slow and fast corners
flat_timing:
	bash scripts/flat_timing.sh

.PHONY: flat_timing
