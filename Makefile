TOP := pcc
BUILD ?= build/$(TOP)
THREADS ?= 6
CLOCK_PERIOD_NS := 11.904
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS := yosys -q
SYNTH_TCL := flow/synth.tcl flow/lib/kit.tcl flow/lib/cells.tcl
FLOORPLAN_TCL := flow/pcc/setup.tcl flow/pcc/floorplan.tcl flow/pcc/pdn.tcl flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/checks.tcl flow/lib/pins.tcl
PLACE_TCL := flow/pcc/setup.tcl flow/pcc/place.tcl flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/reports.tcl flow/picture.py

export BUILD THREADS TOP CLOCK_PERIOD_NS RTL_FILES

.DELETE_ON_ERROR:

.PHONY: synth floorplan place check-floorplan check-floorplan-fault ci-flow ci picture clean-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb

ci-flow: check-floorplan

# Each stage reruns when the content of its inputs changes. A digest file is
# rewritten only when the digest differs, so its date marks a change of
# content and a stage that makes identical output stops the chain.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

$(BUILD)/digest/views: FORCE
	$(call digest,flow/views.py)

$(BUILD)/views/done: $(BUILD)/digest/views
	python3 flow/views.py $(BUILD)/views
	sha256sum $(BUILD)/views/*.lib $(BUILD)/views/*.lef > $@

$(BUILD)/digest/synth: FORCE | $(BUILD)/views/done
	$(call digest,$(SYNTH_TCL) $(RTL_FILES) $(BUILD)/views/done,$(CLOCK_PERIOD_NS) $(RTL_FILES))

$(BUILD)/synth.v: $(BUILD)/digest/synth
	@mkdir -p $(BUILD)/logs
	/usr/bin/time -f 'synth %e s' -o $(BUILD)/logs/synth.time $(YOSYS) -l $(BUILD)/logs/synth.log -c flow/synth.tcl

$(BUILD)/digest/floorplan: FORCE | $(BUILD)/synth.v
	$(call digest,$(FLOORPLAN_TCL) $(BUILD)/synth.v $(BUILD)/views/done)

$(BUILD)/floorplan.odb: $(BUILD)/digest/floorplan
	/usr/bin/time -f 'floorplan %e s' -o $(BUILD)/logs/floorplan.time $(OPENROAD) -log $(BUILD)/logs/floorplan.log flow/pcc/floorplan.tcl

$(BUILD)/digest/place: FORCE | $(BUILD)/floorplan.odb
	$(call digest,$(PLACE_TCL) constraints/$(TOP)_func.sdc /opt/signoff/sdc.tcl $(BUILD)/floorplan.odb)

$(BUILD)/place.odb: $(BUILD)/digest/place
	/usr/bin/time -f 'place %e s' -o $(BUILD)/logs/place.time $(OPENROAD) -log $(BUILD)/logs/place.log flow/pcc/place.tcl
	klayout -zz -rd design=$(abspath $(BUILD)/place.def) \
	  -rd lefs=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef,$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef,$(abspath $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef) \
	  -rd image=$(abspath $(BUILD)/reports/place.png) -r flow/picture.py

check-floorplan: $(BUILD)/place.odb
	DATABASE=$(BUILD)/place.odb $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Each fault must make the check fail with its own message.
check-floorplan-fault: $(BUILD)/place.odb
	@for fault in tests/faults/*.tcl; do \
	  expected=$$(sed -n 's/^# expect: //p' $$fault); \
	  log=$(BUILD)/logs/fault_$$(basename $$fault .tcl).log; \
	  if DATABASE=$(BUILD)/place.odb FAULT=$$fault $(OPENROAD) -log $$log scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	    echo "$$fault: the check passed a bad floorplan"; exit 1; \
	  fi; \
	  if ! grep -q -- "$$expected" $$log; then \
	    echo "$$fault: the check failed without '$$expected'"; exit 1; \
	  fi; \
	  echo "$$fault: rejected ($$expected)"; \
	done

clean-flow:
	rm -rf $(BUILD)

# checks of every landing: vectors, model, function, flow through global
# placement, early sign-off on the placed database, floorplan faults
ci:
	python3 scripts/gen_vectors.py --check
	python3 -m pytest -q tests
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function
	$(MAKE) ci-flow
	signoff run signoff/$(TOP).toml --early $(BUILD)/place.odb
	$(MAKE) check-floorplan-fault

# unit map of the placed database, for the documents
picture: $(BUILD)/place.odb
	DB=$(BUILD)/place.odb OUT=$(BUILD)/reports/place_units.txt $(OPENROAD) -log $(BUILD)/logs/picture.log flow/picture_dump.tcl
	klayout -zz -rd defname=$(BUILD)/place.def -rd insts=$(BUILD)/reports/place_units.txt \
	  -rd image=$(BUILD)/reports/place_units.png -r flow/picture_units.py
