# Physical flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS = 8
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/iltx/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/iltx/base

# The platform overwrites DONT_USE_CELLS and adds decap to FILL_CELLS, so
# both are given on the command line. DFFHQx4 has no scan twin. Fill is
# filler cells only, because decap would count as logic in the utilization
# figures and the static drop limit gains nothing from its charge. The
# placer fills beside each cell with a filler of its own Vt, so each Vt in
# ASAP7_USE_VT needs its fillers (without the SLVT ones fill stopped with
# DPL-0050).
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_FILL = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# A run bounded in time may cap the detailed router: DRT_ITERATIONS sets its
# last iteration (the flow's default is 64, run until clean), and
# DRT_ANTENNA_REPAIR=0 leaves out the antenna rounds after it, each of which
# reroutes the whole block. Antennas left by the router are then reported by
# the route stage and by sign-off, not repaired. Both are unset by default.
DRT_ITERATIONS ?=
DRT_ANTENNA_REPAIR ?= 1

# The detailed router runs with jemalloc. With glibc's allocator it kept 42 GB
# resident after its first pass at 12 threads and swapped on a 48 GB machine.
ROUTE_MALLOC = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV = LD_PRELOAD=$(ROUTE_MALLOC)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(FLOW_THREADS) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)" \
       FILL_CELLS="$(FLOW_FILL)" \
       $(if $(DRT_ITERATIONS),DETAILED_ROUTE_END_ITERATION=$(DRT_ITERATIONS)) \
       $(if $(filter 0,$(DRT_ANTENNA_REPAIR)),SKIP_ANTENNA_REPAIR_POST_DRT=1)

# An OpenROAD script of our own with the flow's settings and libraries
ORFS_RUN = $(ORFS) run RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) RUN_SCRIPT=$(1)

OPENROAD_RUN = openroad -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan place cts grt route finish ci-flow flow-checks clock-report
.PHONY: ir-drop placed-image routed-image flow-clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=4_cts

# Global route alone, to judge congestion before detailed routing
grt:
	$(ORFS) grt

route: route-malloc
	$(ROUTE_ENV) $(ORFS) route

# Stop where the router's allocator is missing
.PHONY: route-malloc
route-malloc:
	@test -r $(ROUTE_MALLOC) || { echo "flow: $(ROUTE_MALLOC) is missing; install the Debian package libjemalloc2" >&2; exit 1; }

# Timing and slew ECO on the routed and extracted database, then the router
# on what it changed and on its own markers; writes 5_2_route.odb, and
# 'make finish' then fills and reports it. ROUTE_ECO_INPUT names the
# database that it reads in the results folder (5_2_route.odb when empty).
# Margins and bounds are set by ECO_SETUP_MARGIN, ECO_HOLD_MARGIN,
# ECO_SLEW_MARGIN, ECO_CAP_MARGIN and DRT_RESUME_ITERATIONS, taken from the
# environment, and ECO_LOCK_UNCHANGED=0 lets legalization move every cell
# (see flow/scripts/route_eco.tcl).
DRT_RESUME_ITERATIONS ?=
ROUTE_ECO_INPUT ?=
ROUTE_ECO_LOG = $(FLOW_LOGS)/route_eco.log
STEP_TIME = env time -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.'

# The ORFS run target logs neither time nor threads, so both are added to
# the log here as the flow's own steps give them. Only the line that calls
# make runs under make -n, and it leaves the log alone.
# Extraction rewrites the wires that it measures (OpenROAD's orderWires
# re-encoding, which is not geometry-preserving), so it runs in a session
# of its own that writes only the SPEF; the ECO session reads that SPEF and
# writes its database before it extracts again for its report.
ROUTE_ECO_EXTRACT_LOG = $(FLOW_LOGS)/route_eco_extract.log
define ROUTE_ECO_STEP
	rm -f $(2).failed
	$(3) ROUTE_ECO_INPUT=$(ROUTE_ECO_INPUT) DRT_RESUME_ITERATIONS=$(DRT_RESUME_ITERATIONS) \
	  $(STEP_TIME) -o $(2).time $(call ORFS_RUN,$(1)) \
	  || touch $(2).failed
	cat $(2).time >> $(2) && rm $(2).time
	openroad -threads $(FLOW_THREADS) -exit $(FLOW_HOME)/scripts/noop.tcl >> $(2) 2>&1
	test ! -e $(2).failed
endef

# When the router stops on a pin without access point (DRT-1231), the ECO
# lists the pin, leaves the mark route_eco_restart and ends; the router then
# runs again in a new session from the repaired database, up to
# ECO_ROUTE_RUNS runs in all, each with a log of its own (route_eco_2.log
# and on).
ECO_ROUTE_RUNS ?= 4
ROUTE_ECO_RESTART = $(FLOW_RESULTS)/route_eco_restart
ROUTE_ECO_RUN ?= 2

.PHONY: route-eco route-eco-rerun
route-eco: route-malloc
	mkdir -p $(FLOW_LOGS)
	rm -f $(FLOW_LOGS)/route_eco_[0-9]*.log
	$(call ROUTE_ECO_STEP,flow/scripts/route_eco_extract.tcl,$(ROUTE_ECO_EXTRACT_LOG),)
	$(call ROUTE_ECO_STEP,flow/scripts/route_eco.tcl,$(ROUTE_ECO_LOG),$(ROUTE_ENV))
	run=1; while test -e $(ROUTE_ECO_RESTART); do \
	  run=$$((run + 1)); \
	  if test $$run -gt $(ECO_ROUTE_RUNS); then \
	    echo "route-eco: the router stopped on DRT-1231 in each of $(ECO_ROUTE_RUNS) runs" >&2; exit 1; \
	  fi; \
	  $(MAKE) --no-print-directory route-eco-rerun ROUTE_ECO_RUN=$$run || exit 1; \
	done

route-eco-rerun: route-malloc
	$(call ROUTE_ECO_STEP,flow/scripts/route_eco.tcl,$(FLOW_LOGS)/route_eco_$(ROUTE_ECO_RUN).log,$(ROUTE_ENV) ECO_FROM_REPAIRED=1)

# Fill, the final database and report, and the GDS
finish:
	$(ORFS) finish

# Stages of make signoff, resumed by content (scripts/flow_stage.py)
FLOW_THROUGH ?= finish
FLOW_STAGE = FLOW_HOME=$(FLOW_HOME) FLOW_WORK=$(FLOW_WORK) FLOW_THREADS=$(FLOW_THREADS) \
             FLOW_DONT_USE='$(FLOW_DONT_USE)' FLOW_FILL='$(FLOW_FILL)' \
             DRT_ITERATIONS=$(DRT_ITERATIONS) DRT_ANTENNA_REPAIR=$(DRT_ANTENNA_REPAIR) \
             DRT_RESUME_ITERATIONS=$(DRT_RESUME_ITERATIONS) python3 scripts/flow_stage.py

.PHONY: flow-stages flow-status flow-adopt flow-current
flow-stages:
	$(FLOW_STAGE) run --through $(FLOW_THROUGH)

flow-status:
	$(FLOW_STAGE) status

# Stamp results made before the stamps existed, through FLOW_ADOPT, with
# the current keys. Only do this for results that the current inputs gave.
FLOW_ADOPT ?=
flow-adopt:
	$(FLOW_STAGE) adopt --through $(FLOW_ADOPT)

# Whether ORFS takes the results in FLOW_CURRENT as up to date
flow-current:
	$(ORFS) -q $(FLOW_CURRENT)

# One stage each, as scripts/flow_stage.py runs them. The router's database
# is kept as 5_2_route_routed.odb, which the ECO reads.
.PHONY: stage-synth stage-floorplan stage-place stage-cts stage-grt stage-route
.PHONY: stage-eco stage-finish
stage-synth:
	$(ORFS) synth

stage-floorplan:
	$(ORFS) floorplan

stage-place:
	$(ORFS) place

stage-cts:
	$(ORFS) cts

stage-grt:
	$(ORFS) grt

stage-route: route-malloc
	$(ROUTE_ENV) $(ORFS) $(FLOW_RESULTS)/5_2_route.odb
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_routed.odb

stage-eco:
	$(MAKE) --no-print-directory route-eco ROUTE_ECO_INPUT=5_2_route_routed.odb

stage-finish:
	$(ORFS) finish

# Wall time, threads and peak memory of each step, named by RUN
RUN ?=
STAGE_RECORD = $(if $(RUN),runs/stages/$(shell echo '$(RUN)' | tr A-Z a-z).csv,$(FLOW_WORK)/stages.csv)

.PHONY: stage-record
stage-record:
	mkdir -p $(dir $(STAGE_RECORD))
	python3 scripts/stage_record.py --run '$(or $(RUN),unnamed)' --logs $(FLOW_LOGS) \
	  --stamps $(FLOW_WORK)/stamps --out $(STAGE_RECORD)

# Through global placement, then what CI holds the design to
ci-flow:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call ORFS_RUN,flow/scripts/ci_checks.tcl)
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl
	scripts/check_no_256x128.py $(FLOW_RESULTS)/1_2_yosys.v

# Design checks on the placed database and its netlist
flow-checks: place
	ODB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl
	ODB=$(FLOW_RESULTS)/3_place.odb MAX=65 $(OPENROAD_RUN) scripts/check_utilization.tcl
	ODB=$(FLOW_RESULTS)/3_place.odb NETLIST=$(FLOW_RESULTS)/3_place.v $(OPENROAD_RUN) flow/scripts/write_netlist.tcl
	scripts/check_vt.py $(FLOW_RESULTS)/3_place.v
	scripts/check_no_256x128.py $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/3_place.v

# The global router's parasitic estimate against extraction on the routed
# database, net by net and at the worst endpoints (flow/scripts/rc_correlation.tcl);
# reads the SPEF that the route ECO's extraction writes
.PHONY: rc-correlation
rc-correlation:
	$(call ORFS_RUN,flow/scripts/rc_correlation.tcl)

# Insertion delay, macro lead and port-register skew of one stage
CLOCK_STAGE ?= 6_final
clock-report:
	CLOCK_STAGE=$(CLOCK_STAGE) $(ORFS) run RUN_LOG_NAME_STEM=clock_report_$(CLOCK_STAGE) \
	  RUN_SCRIPT=scripts/clock_report.tcl

# Router markers by type, layer, band and tile; ROUTE_MARKERS names the
# router's report (its last one by default)
ROUTE_MARKERS ?= $(FLOW_WORK)/reports/asap7/iltx/base/5_route_drc.rpt
.PHONY: route-markers
route-markers:
	openroad -python -exit scripts/route_markers.py $(ROUTE_MARKERS) $(FLOW_RESULTS)/5_1_grt.odb

# Static drop on the placed design with the macro powers
ir-drop: place
	$(call ORFS_RUN,flow/scripts/ir_drop.tcl)

placed-image: place
	ODB=$(FLOW_RESULTS)/3_place.odb DEF=$(FLOW_WORK)/placed.def $(OPENROAD_RUN) flow/scripts/write_netlist.tcl
	DEF=$(FLOW_WORK)/placed.def IMAGE=$(FLOW_WORK)/placed.png klayout -zz -r flow/scripts/layout_image.py

# The routed picture from the final database, without rebuilding it;
# ROUTED_IMAGE_ODB names another routed database
ROUTED_IMAGE_ODB ?= $(FLOW_RESULTS)/6_final.odb
routed-image:
	ODB=$(ROUTED_IMAGE_ODB) DEF=$(FLOW_WORK)/final.def $(OPENROAD_RUN) flow/scripts/write_netlist.tcl
	DEF=$(FLOW_WORK)/final.def IMAGE=$(FLOW_WORK)/routed.png ROUTED=1 klayout -zz -r flow/scripts/layout_image.py

flow-clean:
	rm -rf $(FLOW_WORK)
