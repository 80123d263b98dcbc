# ============================================================================
# Makefile : reference model, its unit tests and the bench vectors
# ============================================================================

CXX      ?= g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra
MODEL_BUILD := ../build/model
CASES    := $(wildcard ../tests/cases/*.case)
PARTS    := $(wildcard ../tests/cases/parts/*.case)
VECTORS  := $(patsubst ../tests/cases/%.case,../tb/vectors/%.hex,$(CASES))
SOURCES  := qpe_model.cpp case_compiler.cpp
HEADERS  := $(wildcard *.h)

all: $(MODEL_BUILD)/qpe_model $(MODEL_BUILD)/model_tests

$(MODEL_BUILD)/qpe_model: $(SOURCES) qpe_model_main.cpp $(HEADERS)
	mkdir -p $(MODEL_BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $(SOURCES) qpe_model_main.cpp

$(MODEL_BUILD)/model_tests: $(SOURCES) model_tests.cpp $(HEADERS)
	mkdir -p $(MODEL_BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $(SOURCES) model_tests.cpp

test: $(MODEL_BUILD)/model_tests
	$(MODEL_BUILD)/model_tests

vectors: $(VECTORS)

../tb/vectors/%.hex: ../tests/cases/%.case $(PARTS) $(MODEL_BUILD)/qpe_model
	cd .. && build/model/qpe_model tests/cases/$*.case tb/vectors/$*.hex

.PHONY: all test vectors
