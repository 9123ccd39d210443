# Checks, integration and sign-off

SIGNOFF      ?= signoff
# Options for the whole sign-off runs of make signoff, such as -j 10 or --record
SIGNOFF_ARGS ?=
PYTHON       ?= python3
SIGNOFF_OUT  := build/signoff

# Stage that integration runs each level to
ci_stage_ingress_port    ?= abstract
ci_stage_ingress_cluster ?= final

# Stage database whose results the checks read
check_db_ingress_port    ?= 5_route
check_db_ingress_cluster ?= 5_route

.PHONY: ci test model-test bench model formal signoff ci-function ci-flow ci-checks ci-early ci-equiv

# Quick checks on the sources
test: model-test bench

model-test:
	$(PYTHON) model/ingress_model.py --self-test

bench: | build
	bash tb/run_bench.sh

# Protocol models and the pointer proof, outside integration
model: | build
	bash model/murphi/run.sh

formal: | build
	bash tests/formal/run_gray_step.sh

# Run what integration asks of every landing
ci: model-test ci-function ci-flow ci-checks ci-early ci-equiv
	@echo "ci: every step passed"

ci-function: | build
	$(SIGNOFF) run signoff/ingress_port.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_ingress_port
	$(SIGNOFF) run signoff/ingress_cluster.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_ingress_cluster

ci-flow: | build
	$(MAKE) --no-print-directory ingress_port.$(ci_stage_ingress_port)
	$(MAKE) --no-print-directory ingress_cluster.$(ci_stage_ingress_cluster)

# Hold each level's last database to the integration rules and the floorplan
ci-checks: | build
	$(foreach level,ingress_port ingress_cluster,\
		$(MAKE) --no-print-directory $(level).check CHECK_STAGE=$(check_db_$(level)) && \
		$(PYTHON) scripts/check_flow.py --level $(level) --stage $(check_db_$(level)) \
			--checks build/flow/$(level)/checks/$(check_db_$(level))_func.chk build/flow/$(level)/checks/$(check_db_$(level))_shift.chk \
			$(if $(filter 5_route 6_final,$(check_db_$(level))),--drc-report build/flow/$(level)/reports/asap7/$(level)/base/5_route_drc.rpt) && \
		$(PYTHON) scripts/check_floorplan.py build/flow/$(level)/results/asap7/$(level)/base/$(check_db_$(level)).def &&) true

# Hold each level's constraints to the limits on its placed layout
ci-early: | build
	$(SIGNOFF) run signoff/ingress_port.toml --early build/flow/ingress_port/results/asap7/ingress_port/base/3_place.def --out $(SIGNOFF_OUT)/early_ingress_port
	$(SIGNOFF) run signoff/ingress_cluster.toml --early build/flow/ingress_cluster/results/asap7/ingress_cluster/base/3_place.def --out $(SIGNOFF_OUT)/early_ingress_cluster

# Prove each level's last netlist equal to its RTL
ci-equiv: | build
	$(MAKE) --no-print-directory ingress_port.equiv
	$(MAKE) --no-print-directory ingress_cluster.equiv

# Rebuild every level to GDS, then run every check, the partition's sign-off first, and build the hand-off views
# A failed check does not stop the others; the target fails at the end and names each one that failed.
signoff: | build
	$(MAKE) --no-print-directory ingress_port.abstract ingress_cluster.final
	@failed=""; \
	$(MAKE) --no-print-directory sim-checks || failed="$$failed sim-checks"; \
	$(MAKE) --no-print-directory ci-equiv || failed="$$failed equivalence"; \
	$(SIGNOFF) run $(SIGNOFF_ARGS) signoff/ingress_port.toml --out $(SIGNOFF_OUT)/ingress_port || failed="$$failed ingress_port"; \
	$(SIGNOFF) run $(SIGNOFF_ARGS) signoff/ingress_cluster.toml --out $(SIGNOFF_OUT)/ingress_cluster || failed="$$failed ingress_cluster"; \
	$(MAKE) --no-print-directory signoff-scripts || failed="$$failed signoff-scripts"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: every check ran, and none failed"
