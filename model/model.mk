# Reference model, cases and protocol models

MODEL_THREADS ?= 4

.PHONY: model model-slow model-test cases

# Protocol models and the variants they must reject, outside CI
model: model-test
	command -v rumur >/dev/null || apt-get install -y rumur
	python3 model/check_models.py --build build/model --threads $(MODEL_THREADS)

model-slow:
	command -v rumur >/dev/null || apt-get install -y rumur
	python3 model/check_models.py --build build/model --threads $(MODEL_THREADS) --slow

model-test:
	cd model && python3 -m unittest -q

# Cases are committed; regenerate and check that nothing changed
cases: model-test
	python3 model/gen_cases.py
	git diff --exit-code tests/cases
