# Murphi models of the L2 link and the tag pipeline

MODEL_THREADS ?= 2
export MODEL_THREADS

# Run the two models, then each broken variant, which must fail with its own error
.PHONY: model
model:
	model/run_model.sh l2_link model/l2_link.m pass
	model/run_model.sh tag_pipe model/tag_pipe.m pass
	model/run_model.sh tag_pipe_four_requests model/tag_pipe.m pass REQUESTS=4 PREFETCHES=1
	model/run_model.sh l2_link_no_drain model/l2_link.m \
	  "credits within their reset value" RESET_WAITS_FOR_DRAIN=false
	model/run_model.sh tag_pipe_two_cycles model/tag_pipe.m \
	  "invalid way pinned or pending" FORWARD_BY_RECORDS=false PREFETCHES=1
	model/run_model.sh tag_pipe_victim model/tag_pipe.m \
	  "two tag writes pending for one way" PREFETCH_WRITE_BLOCKS_VICTIM=false REQUESTS=4 PREFETCHES=1
	model/run_model.sh tag_pipe_credit_at_send model/tag_pipe.m \
	  "L2 receives a request without a credit" CREDIT_AT_ALLOCATION=false
	@echo "model: all models passed and every broken variant failed as expected"
