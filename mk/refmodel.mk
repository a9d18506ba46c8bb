# Reference model

REFMODEL_BUILD := $(BUILD)/refmodel
REFMODEL_SHORT_CASES := $(shell grep -L '"length": "full"' tests/cases/*.json)
REFMODEL_FULL_CASES := $(shell grep -l '"length": "full"' tests/cases/*.json)

.PHONY: refmodel-test refmodel-faults refmodel-cases refmodel-cases-full

# Run the unit tests; pytest exits non-zero when nothing was collected
refmodel-test:
	@echo "refmodel-test: running pytest on tests/refmodel"
	cd tests/refmodel && PYTHONPATH=$(CURDIR)/refmodel python3 -m pytest -v -p no:cacheprovider .

# Plant each listed fault in a copy of the model and require a failing test
refmodel-faults:
	@echo "refmodel-faults: planting faults under $(REFMODEL_BUILD)/faults"
	python3 tests/refmodel/break_model.py $(REFMODEL_BUILD)/faults

# Generate every case and check the model against its own observation
define refmodel_case_run
	@set -e; for case in $(1); do \
	  name=$$(basename $$case .json); \
	  echo "refmodel: case $$name"; \
	  PYTHONPATH=refmodel python3 -m hubref generate --observe $$case $(REFMODEL_BUILD)/$$name; \
	  PYTHONPATH=refmodel python3 -m hubref check $(REFMODEL_BUILD)/$$name/expected.json \
	    $(REFMODEL_BUILD)/$$name/model_observed.txt > $(REFMODEL_BUILD)/$$name/self_check.txt \
	    || { grep FAIL $(REFMODEL_BUILD)/$$name/self_check.txt; exit 1; }; \
	  tail -1 $(REFMODEL_BUILD)/$$name/self_check.txt; \
	done
endef

refmodel-cases:
	@test -n "$(REFMODEL_SHORT_CASES)" || { echo "refmodel-cases: no cases found"; exit 1; }
	$(call refmodel_case_run,$(REFMODEL_SHORT_CASES))

refmodel-cases-full:
	@test -n "$(REFMODEL_FULL_CASES)" || { echo "refmodel-cases-full: no cases found"; exit 1; }
	$(call refmodel_case_run,$(REFMODEL_FULL_CASES))

CI_TARGETS += refmodel-test refmodel-faults refmodel-cases
RELEASE_TARGETS += refmodel-cases-full
