# Unit size table

SIZE_BUILD := $(BUILD)/size
SIZE_COMMIT ?= HEAD
SIZE_JOBS ?= 3

.PHONY: size-table
RELEASE_TARGETS += size-table

# Count a clean export of one commit, so the table names exactly what it counted,
# and write the tables into the resources chapter.
size-table:
	@set -e; commit=$$(git rev-parse --short $(SIZE_COMMIT)); \
	    tree=$(SIZE_BUILD)/tree-$$commit; rm -rf $$tree; mkdir -p $$tree; \
	    echo "size-table: export of $$commit in $$tree"; \
	    git archive $$commit | tar -x -C $$tree; \
	    python3 flow/size_table.py --root $$tree --commit $$commit --work $(SIZE_BUILD)/$$commit \
	        --jobs $(SIZE_JOBS) --doc doc/resources.rst
