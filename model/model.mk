# Murphi models of the PSC exchange and the engine pipeline

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CC ?= cc -O2 -mcx16

# name, source, and the edit that makes the variant
MODEL_RUNS := \
	'psc_lossless:psc_ends:s/LOSSY:.0;/LOSSY:0;/' \
	'psc_lossy:psc_ends:s/LOSSY:.0;/LOSSY:1;/' \
	'pipeline_safety:engine_pipeline:/^liveness/,$$d' \
	'pipeline_drain:engine_pipeline:s/EVENT_BUDGET:.4;/EVENT_BUDGET:3;/' \
	'pipeline_egress_stalled:engine_pipeline:s/EVENT_BUDGET:.4;/EVENT_BUDGET:3;/;s/EGRESS_OPEN:.1;/EGRESS_OPEN: 0;/;/^liveness "every owed record/,/^$$/d;/^liveness "every owed message/,$$d' \
	'pipeline_forward_stalled:engine_pipeline:s/EVENT_BUDGET:.4;/EVENT_BUDGET:3;/;s/FORWARD_OPEN:.1;/FORWARD_OPEN: 0;/;/^liveness "every owed record/,/^$$/d;/^liveness "every owed update/,/^$$/d'

.PHONY: model

model:
	@mkdir -p $(MODEL_BUILD)
	@for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; edit=$${rest#*:}; \
	  echo "model: $$name"; \
	  sed "$$edit" model/$$source.m > $(MODEL_BUILD)/$$name.m || exit 1; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A3 '^Status' $(MODEL_BUILD)/$$name.log | grep -v '^$$'; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log && [ $$status -eq 0 ] || exit 1; \
	done
