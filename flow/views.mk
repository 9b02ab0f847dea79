# hand-off views of a finished run and its sign-off output, included from the
# top Makefile after flow/flow.mk. Another revision takes the same rule by its
# name, as in make views VIEW_DESIGN=magdalena_toa_revb

VIEW_DESIGN ?= $(DESIGN)
VIEW_BUILD ?= build/$(VIEW_DESIGN)
VIEW_SIGNOFF ?= build/signoff/$(VIEW_DESIGN)
VIEW_DIR ?= build/views/$(VIEW_DESIGN)
VIEW_CORNERS ?= SS TT FF
VIEW_MODES ?= func shift
VIEW_RAILS ?= VDD VSS
VIEW_SIGNAL_LAYERS ?= M1 M2 M3 M4 M5 M6 M7

# the folder is built beside its place and moved there only once checked,
# so a failed run never leaves a views folder that looks complete
VIEW_WORK := $(VIEW_DIR).part
VIEW_ARGS := --build $(VIEW_BUILD) --signoff $(VIEW_SIGNOFF) --corners $(VIEW_CORNERS) \
	--modes $(VIEW_MODES) --rails $(VIEW_RAILS)
VIEW_ENV := DESIGN=$(VIEW_DESIGN) BUILD_DIR=$(VIEW_BUILD) VIEW_DIR=$(VIEW_WORK) SIGNOFF_DIR=$(VIEW_SIGNOFF)

.PHONY: views

views:
	@$(PYTHON) flow/views.py inputs $(VIEW_ARGS)
	@rm -rf $(VIEW_WORK)
	@mkdir -p $(VIEW_WORK)/lib $(VIEW_WORK)/sdc $(VIEW_WORK)/spef $(VIEW_WORK)/reports/ir $(VIEW_BUILD)/logs
	@date +%s > $(VIEW_BUILD)/logs/views.start

# layout views and the models' SDC at the slow corner, then a session for each
# corner's model, since with several corners loaded a model mixes them
	@for session in layout $(VIEW_CORNERS); do \
		echo "== views $$session"; start=$$(date +%s); \
		if [ $$session = layout ]; then step=layout; corner=$(firstword $(VIEW_CORNERS)); \
		else step=model; corner=$$session; fi; \
		if ! $(VIEW_ENV) VIEW_STEP=$$step VIEW_CORNER=$$corner $(OPENROAD) flow/stages/views.tcl \
			> $(VIEW_BUILD)/logs/views_$$session.log 2>&1; then \
			tail -n 30 $(VIEW_BUILD)/logs/views_$$session.log; \
			echo "views $$session failed, log in $(VIEW_BUILD)/logs/views_$$session.log"; exit 1; \
		fi; \
		echo "views $$session $$(( $$(date +%s) - start )) s"; \
	done

# copies from the run and its sign-off output
	@cp $(VIEW_BUILD)/final.gds $(VIEW_WORK)/$(VIEW_DESIGN).gds
	@for corner in $(VIEW_CORNERS); do \
		cp $(VIEW_SIGNOFF)/parasitics/$$corner.spef $(VIEW_WORK)/spef/$(VIEW_DESIGN)_$$corner.spef; \
	done
	@for mode in $(VIEW_MODES); do \
		cp $(VIEW_SIGNOFF)/timing/$$mode/$(firstword $(VIEW_CORNERS))/effective.sdc $(VIEW_WORK)/sdc/$(VIEW_DESIGN).$$mode.sdc; \
		for corner in $(VIEW_CORNERS); do \
			mkdir -p $(VIEW_WORK)/reports/timing/$$mode/$$corner; \
			cp $(VIEW_SIGNOFF)/timing/$$mode/$$corner/*.rpt $(VIEW_WORK)/reports/timing/$$mode/$$corner/; \
		done; \
	done
	@for rail in $(VIEW_RAILS); do \
		cp $(VIEW_SIGNOFF)/ir/$$rail.log $(VIEW_SIGNOFF)/ir/$$rail.voltage.csv $(VIEW_SIGNOFF)/ir/$$rail.current.csv \
			$(VIEW_WORK)/reports/ir/; \
	done

	@$(PYTHON) flow/views.py check $(VIEW_ARGS) --dir $(VIEW_WORK) --design $(VIEW_DESIGN) --cell $(DESIGN) \
		--signal-layers $(VIEW_SIGNAL_LAYERS)
	@rm -rf $(VIEW_DIR)
	@mv $(VIEW_WORK) $(VIEW_DIR)
	@echo "views of $(VIEW_DESIGN) in $(VIEW_DIR), $$(( $$(date +%s) - $$(cat $(VIEW_BUILD)/logs/views.start) )) s"
