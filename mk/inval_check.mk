# Failing case of the bench's invalidation check at the tag compare

.PHONY: test-inval-check

test-inval-check:
	$(PYTHON) tests/test_inval_check.py
