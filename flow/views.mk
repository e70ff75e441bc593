# Hand-off views of both levels, from whatever final databases build/flow
# holds. The flow is not rerun here: views.py fails on a view whose source is
# missing or older than its level's 11_final.odb.
PYTHON     ?= python3
BUILD      ?= build/flow
RUN_NAME   ?= unnamed
VIEWS_DIR  ?= build/views
VIEWS_JOBS ?= 3
IR_DIRS    ?= build/ir_work build/ir

.PHONY: views views-check
views:
	timeout 1800 $(PYTHON) scripts/views.py --build $(BUILD) --out $(VIEWS_DIR) --run-name $(RUN_NAME) \
		--jobs $(VIEWS_JOBS) --ir $(IR_DIRS)

views-check:
	$(PYTHON) scripts/views.py --check --out $(VIEWS_DIR)
