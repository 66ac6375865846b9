# Bench cases from the reference model

.PHONY: cases model-test

cases:
	python3 model/gen_cases.py --out tests/cases
	python3 tests/gen_ipv4_fields.py --out tests/cases

model-test:
	python3 model/test_model.py
