# REFERENCE MODEL
PYTHON ?= python3
MODEL_THREADS ?= 1

.PHONY: model-test lane-cases

model-test:
	cd model && PYTHONDONTWRITEBYTECODE=1 OPENBLAS_NUM_THREADS=$(MODEL_THREADS) OMP_NUM_THREADS=$(MODEL_THREADS) \
		$(PYTHON) -m pytest -q -p no:cacheprovider tests

lane-cases:
	PYTHONDONTWRITEBYTECODE=1 OPENBLAS_NUM_THREADS=$(MODEL_THREADS) $(PYTHON) model/make_lane_cases.py
