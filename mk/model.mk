# REFERENCE MODEL AND MURPHI MODELS
# Outside CI. The Murphi models need Debian's rumur; each one stops with an error after
# five minutes, so a model that has grown too large fails instead of hanging.
MODEL_BUILD := $(B)/model
MODEL_THREADS ?= 4

.PHONY: model model-test model-vectors model-stream model-pipeline rumur

rumur:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

model: model-test model-stream model-pipeline

model-test:
	python3 -m pytest -q tests/model

model-vectors:
	python3 model/gen_vectors.py --out tb/vectors

$(MODEL_BUILD)/stream: model/murphi/stream.m | rumur
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	gcc -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_BUILD)/pipeline: model/murphi/pipeline.m | rumur
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@.c $<
	gcc -O2 -mcx16 -o $@ $@.c -lpthread

model-stream model-pipeline: model-%: $(MODEL_BUILD)/%
	timeout 300 $< > $<.log 2>&1 || (tail -n 40 $<.log; exit 1)
	tail -n 4 $<.log
	grep -q "No error found" $<.log
