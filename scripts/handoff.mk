# HAND-OFF VIEWS
# Each level's views for the chip, from its signed-off database and its sign-off run folder.
# Nothing here runs the flow. A database, GDS or lane view that the level's sign-off run did not
# judge stops the target, so run the flow and sign-off first.
HANDOFF_DIR := $(PROJECT_DIR)/build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SIGNOFF_DIR ?= $(PROJECT_DIR)/build/signoff
HANDOFF_CORES ?= 2
HANDOFF_CORNERS := SS FF TT
HANDOFF_MODES := func shift
HANDOFF_SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
corner_name = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).odb $(1).gds $(1).v $(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $(1)_pins.csv $(1)_clocks.tsv)

.SECONDEXPANSION:
.PHONY: handoff handoff-bad handoff-doc
handoff: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/MANIFEST.tsv $(HANDOFF_WORK)/$(level)/pins.ok \
	$(HANDOFF_WORK)/$(level)/pin_order_doc.ok)
	@echo "HANDOFF built in $(HANDOFF_DIR)"

handoff_session = cd $(BUILD_DIR)/$(1) && PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$(1) NUM_CORES=$(HANDOFF_CORES) \
	openroad -exit -no_init -no_splash -threads $(HANDOFF_CORES) -log $(2) $(PROJECT_DIR)/flow/scripts/$(3).tcl > /dev/null

# SIGNED-OFF SOURCES
# The run must have passed, and every flow output it hashed must still be the same file.
$(HANDOFF_WORK)/%/source.ok: $(HANDOFF_SIGNOFF_DIR)/%/report.json
	mkdir -p $(@D)
	cd $(PROJECT_DIR) && python3 -c 'import hashlib, json, sys; \
	report = json.load(open(sys.argv[1])); \
	stale = [path for path, digest in report["inputs"].items() if path.startswith("build/flow/") \
	  and hashlib.sha256(open(path, "rb").read()).hexdigest() != digest]; \
	print(report["name"], "sign-off", report["verdict"], "changed inputs", stale); \
	sys.exit(report["verdict"] != "PASS" or report["release"] or bool(stale))' $< > $@.new
	cat $@.new && mv $@.new $@

# COPIES
# The database, GDS and netlist of the flow, and the SPEF that sign-off extracted at each corner.
define handoff_copies
$(HANDOFF_DIR)/$(1)/$(1).odb: $(HANDOFF_WORK)/$(1)/source.ok
	mkdir -p $$(@D) && cp $(BUILD_DIR)/$(1)/final.odb $$@
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1)/source.ok
	mkdir -p $$(@D) && cp $(BUILD_DIR)/$(1)/final.gds $$@
$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1)/source.ok
	mkdir -p $$(@D) && cp $(BUILD_DIR)/$(1)/final.v $$@
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1)/source.ok
	mkdir -p $$(@D) && cp $(HANDOFF_SIGNOFF_DIR)/$(1)/parasitics/$$*.spef $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_copies,$(level))))

# LANE VIEWS
# The top was built and signed off on these, so they are copied and not written again.
$(HANDOFF_DIR)/bf_lane/bf_lane.lef: $(HANDOFF_WORK)/bf_lane/source.ok $(HANDOFF_WORK)/pinedale_bf/source.ok
	mkdir -p $(@D) && cp $(BUILD_DIR)/bf_lane/views/bf_lane.lef $@
$(HANDOFF_DIR)/bf_lane/bf_lane_%.lib: $(HANDOFF_WORK)/bf_lane/source.ok $(HANDOFF_WORK)/pinedale_bf/source.ok
	mkdir -p $(@D) && cp $(BUILD_DIR)/bf_lane/views/bf_lane_$(call corner_name,$*).lib $@

# TOP VIEWS
# One session a corner, from the signed-off database and sign-off's SPEF, written by the same procs
# as the lane's views. The LEF comes with SS.
HANDOFF_TOP_VIEW_SOURCES := $(HANDOFF_WORK)/pinedale_bf/source.ok $(call stamp,flow/scripts/handoff_views.tcl \
	flow/scripts/timing_model.tcl flow/scripts/abstract_obs.py flow/scripts/load.tcl flow/scripts/liberty.tcl \
	flow/pinedale_bf/settings.tcl flow/sdc/pinedale_bf.sdc)
handoff_top_view = export VIEW_CORNER=$(call corner_name,$(1)) HANDOFF_OUT=$(HANDOFF_DIR)/pinedale_bf \
	HANDOFF_WORK=$(HANDOFF_WORK)/pinedale_bf \
	HANDOFF_SPEF=$(HANDOFF_SIGNOFF_DIR)/pinedale_bf/parasitics/$(1).spef && \
	$(call handoff_session,pinedale_bf,$(HANDOFF_WORK)/pinedale_bf/views_$(1).log,handoff_views)

$(HANDOFF_DIR)/pinedale_bf/pinedale_bf.lef $(HANDOFF_DIR)/pinedale_bf/pinedale_bf_SS.lib &: $(HANDOFF_TOP_VIEW_SOURCES)
	mkdir -p $(HANDOFF_WORK)/pinedale_bf
	$(call handoff_top_view,SS)
$(HANDOFF_DIR)/pinedale_bf/pinedale_bf_FF.lib: $(HANDOFF_TOP_VIEW_SOURCES)
	mkdir -p $(HANDOFF_WORK)/pinedale_bf
	$(call handoff_top_view,FF)
$(HANDOFF_DIR)/pinedale_bf/pinedale_bf_TT.lib: $(HANDOFF_TOP_VIEW_SOURCES)
	mkdir -p $(HANDOFF_WORK)/pinedale_bf
	$(call handoff_top_view,TT)

# PLAIN SDC
# The project SDC evaluated on the signed-off database at all three corners and written out,
# then read back by sta on the hand-off netlist. A source, an environment variable, a path of the
# sign-off install or any warning on the read fails it.
handoff_libs = $(if $(filter pinedale_bf,$(1)),$(HANDOFF_SRAM_LIBS) $(HANDOFF_DIR)/bf_lane/bf_lane_SS.lib)
handoff_sdc_check = ! grep -nE '^\s*source|::env|\$$env|/opt/signoff' $(1) && \
	PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_SDC=$(1) HANDOFF_LIBS="$(call handoff_libs,$(2))" \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/$(2)/$(2).v HANDOFF_TOP=$(2) \
	sta -exit -no_init $(PROJECT_DIR)/flow/scripts/handoff_sdc_check.tcl > $(3) 2>&1 && \
	! sed -n '/^read_sdc begins/,$$p' $(3) | grep -E 'Warning|Error' && grep -E '^clock ' $(3)

define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1)/source.ok $(HANDOFF_DIR)/$(1)/$(1).v \
	$(if $(filter pinedale_bf,$(1)),$(HANDOFF_DIR)/bf_lane/bf_lane_SS.lib) \
	$(call stamp,flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl flow/sdc/$(1).sdc)
	mkdir -p $(HANDOFF_WORK)/$(1)
	export SIGNOFF_MODE=$$* HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/$$(@F) \
	  HANDOFF_SPEF_DIR=$(HANDOFF_SIGNOFF_DIR)/$(1)/parasitics && \
	  $$(call handoff_session,$(1),$(HANDOFF_WORK)/$(1)/sdc_$$*.log,handoff_sdc)
	$$(call handoff_sdc_check,$(HANDOFF_WORK)/$(1)/$$(@F),$(1),$(HANDOFF_WORK)/$(1)/sdc_$$*_read.log)
	mv $(HANDOFF_WORK)/$(1)/$$(@F) $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_sdc,$(level))))

# PIN ORDER
# The table of the hand-off database, and the same table as the document's copy, which must be
# current. make handoff-doc writes the copies.
$(HANDOFF_DIR)/%_pins.csv: $(HANDOFF_DIR)/%.odb $(call stamp,scripts/pin_order.py)
	openroad -python -exit scripts/pin_order.py --odb $< --csv $@

pin_order_doc = openroad -python -exit scripts/pin_order.py --odb $(HANDOFF_DIR)/$(1)/$(1).odb --rst $(2) \
	--source "build/flow/$(1)/final.odb" --command "make handoff-doc"

$(HANDOFF_WORK)/%/pin_order_doc.ok: $(HANDOFF_DIR)/%/$$*.odb $(call stamp,scripts/pin_order.py)
	mkdir -p $(@D)
	$(call pin_order_doc,$*,$(@D)/pin_order_$*.rst)
	diff -q $(@D)/pin_order_$*.rst doc/pin_order_$*.rst || \
	  { echo "doc/pin_order_$*.rst is not the table of this build: make handoff-doc"; exit 1; }
	touch $@

handoff-doc: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/$(level).odb)
	$(foreach level,$(LEVELS),$(call pin_order_doc,$(level),doc/pin_order_$(level).rst) &&) true

# LEF AND LIBERTY PINS
# The pins and supplies of the LEF against each Liberty view, then the LEF's OBS over its outline.
handoff_obs_check = $(PYTHON_EXE) flow/scripts/abstract_obs.py --check --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(HANDOFF_WORK)/%/pins.ok: $(HANDOFF_DIR)/%/$$*.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/%/$$*_$(corner).lib) \
	$(call stamp,flow/scripts/handoff_pins.tcl flow/scripts/abstract_obs.py)
	mkdir -p $(@D)
	tclsh flow/scripts/handoff_pins.tcl $(filter %.lef %.lib,$^)
	$(handoff_obs_check) $(filter %.lef,$^)
	touch $@

# CLOCK INSERTION
# Every clock of each mode at each corner, from the hand-off netlists, SPEF and SDC. The top is
# read flat with its partitions.
define handoff_clocks
$(HANDOFF_DIR)/$(1)/$(1)_clocks.tsv: $(HANDOFF_DIR)/$(1)/$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc) \
	$(if $(filter pinedale_bf,$(1)),$(HANDOFF_DIR)/bf_lane/bf_lane.v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bf_lane/bf_lane_$(corner).spef)) \
	$(call stamp,flow/scripts/handoff_clocks.tcl)
	mkdir -p $(HANDOFF_WORK)/$(1)
	printf 'mode\tcorner\tclock\tregisters\tunreached\tmin_ps\tmean_ps\tmax_ps\tskew_ps\n' > $$@.new
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_WORK)/$(1)/clocks_$$$$mode.$$$$corner; \
	  SIGNOFF_MODE=$$$$mode HANDOFF_CORNER=$$$$corner HANDOFF_TOP=$(1) HANDOFF_DIR=$$(@D) HANDOFF_REPORT=$$$$log.tsv \
	  PLATFORM_DIR=$(PLATFORM_DIR) sta -exit -no_init flow/scripts/handoff_clocks.tcl > $$$$log.log 2>&1 \
	    || { tail $$$$log.log; exit 1; }; \
	  test -s $$$$log.tsv || exit 1; \
	  cat $$$$log.tsv >> $$@.new; \
	done; done
	mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_clocks,$(level))))

# MANIFEST
# Name, size and SHA-256 of every file in the level's folder.
$(HANDOFF_DIR)/%/MANIFEST.tsv: $$(call handoff_views,$$*)
	cd $(@D) && { printf 'file\tbytes\tsha256\n'; \
	  for file in $(sort $(notdir $^)); do \
	    printf '%s\t%s\t%s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64); \
	  done; } > $(@F).new
	test "$$(ls $(@D) | grep -vc '^MANIFEST')" = "$(words $^)" || { echo "$(@D) holds files that are not views"; exit 1; }
	mv $@.new $@
	cat $@

# BAD INPUTS
# Each hand-off check on a bad input, which must fail: a LEF and a Liberty view that differ in
# three pins, a LEF with M4 open along its east edge beside a Liberty view whose VDD is a plain
# pin, a DEF with a pin inside the die and one at a corner, an SDC that sources a file and one
# that names a port the netlist does not have.
handoff-bad: $(HANDOFF_DIR)/bf_lane/bf_lane.v
	mkdir -p $(HANDOFF_WORK)/bad
	! tclsh flow/scripts/handoff_pins.tcl tests/cases/handoff_bad_pins.lef tests/cases/handoff_bad_pins.lib \
	  > $(HANDOFF_WORK)/bad/pins.log
	grep -c '^FAIL .* in the LEF and' $(HANDOFF_WORK)/bad/pins.log | grep -qx 2
	grep -q '^FAIL .* not in the LEF' $(HANDOFF_WORK)/bad/pins.log
	! tclsh flow/scripts/handoff_pins.tcl tests/cases/handoff_bad_views.lef tests/cases/handoff_bad_views.lib \
	  > $(HANDOFF_WORK)/bad/supplies.log
	grep -q '^FAIL VDD is no pg_pin' $(HANDOFF_WORK)/bad/supplies.log
	grep -c '^FAIL' $(HANDOFF_WORK)/bad/supplies.log | grep -qx 2
	! $(handoff_obs_check) tests/cases/handoff_bad_views.lef > $(HANDOFF_WORK)/bad/obs.log
	grep -c '^FAIL' $(HANDOFF_WORK)/bad/obs.log | grep -qx 1
	grep -q '^FAIL .* M4 open: 81.783 um2 in (92.444 0) to (93.744 62.91)' $(HANDOFF_WORK)/bad/obs.log
	openroad -python -exit scripts/pin_order.py --def tests/cases/pin_order_bad.def --expect-fail
	! ( $(call handoff_sdc_check,tests/cases/handoff_bad_source.sdc,bf_lane,$(HANDOFF_WORK)/bad/sdc_source.log) )
	! ( $(call handoff_sdc_check,tests/cases/handoff_bad_port.sdc,bf_lane,$(HANDOFF_WORK)/bad/sdc_port.log) )
	grep -E 'Warning.*core_clock' $(HANDOFF_WORK)/bad/sdc_port.log
	@echo "every hand-off check failed on its bad input, as it should"
