# Protocol models

MODEL_LIMIT := 300
MODEL_DIR := build/model

.PHONY: model

model:
	mkdir -p $(MODEL_DIR)
	rumur --threads 4 --pack-state off --deadlock-detection stuck --output $(MODEL_DIR)/ordering.c model/ordering.m
	cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/ordering $(MODEL_DIR)/ordering.c -lpthread
	@echo "model: checking the message model, limit $(MODEL_LIMIT) s"
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/ordering > $(MODEL_DIR)/ordering.log 2>&1; status=$$?; \
	  grep -v "states explored in" $(MODEL_DIR)/ordering.log | tail -20; \
	  test $$status -eq 0 && grep -q "No error found" $(MODEL_DIR)/ordering.log
	rumur --threads 4 --pack-state off --deadlock-detection stuttering --output $(MODEL_DIR)/pipeline.c model/pipeline.m
	cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/pipeline $(MODEL_DIR)/pipeline.c -lpthread
	@echo "model: checking the pipeline model, limit $(MODEL_LIMIT) s"
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/pipeline > $(MODEL_DIR)/pipeline.log 2>&1; status=$$?; \
	  grep -v "states explored in" $(MODEL_DIR)/pipeline.log | tail -20; \
	  test $$status -eq 0 && grep -q "No error found" $(MODEL_DIR)/pipeline.log
	python3 model/test_reference.py
