MURPHI_SRC   := model/murphi
MURPHI_OUT   := build/murphi
MURPHI_LIMIT := 300
MURPHI_THREADS ?= 2

# Each case is a model, its edits and the verdict expected from the verifier.
MURPHI_PASS := messages_restart messages_reset messages_reset_deep pipeline pipeline_restart
MURPHI_FAIL := messages_stalled_past messages_data_before_boundary messages_base_off_by_one messages_one_boundary \
               pipeline_forward_one pipeline_forward_two pipeline_release_transport pipeline_one_boundary

# Two restarts with the head at most two frames ahead of E, because three runs past the limit.
messages_restart_model := merge_messages
messages_restart_edit  := s/^  PORT_RESET   : true;/  PORT_RESET   : false;/;s/^  PROGRESS     : true;/  PROGRESS     : false;/;s/^  FRAME_LEAD  : 3;/  FRAME_LEAD  : 2;/
messages_restart_check := FRAME_LEAD  : 2;

messages_reset_model := merge_messages
messages_reset_edit  := s/^  HEAD_RESTART : true;/  HEAD_RESTART : false;/
messages_reset_check := HEAD_RESTART : false;

# Two datagrams per FIFO, with the liveness proof off because it runs past the limit at this size.
messages_reset_deep_model := merge_messages
messages_reset_deep_edit  := s/^  HEAD_RESTART : true;/  HEAD_RESTART : false;/;s/^  QUEUE_DEPTH : 1;/  QUEUE_DEPTH : 2;/;s/^  PROGRESS     : true;/  PROGRESS     : false;/
messages_reset_deep_check := QUEUE_DEPTH : 2;

pipeline_model := merge_pipeline
pipeline_edit  := s/^  HEAD_RESTART  : true;/  HEAD_RESTART  : false;/
pipeline_check := HEAD_RESTART  : false;

# One datagram per FIFO, no liveness proof and no parser hold, because each runs past the limit with two restarts.
pipeline_restart_model := merge_pipeline
pipeline_restart_edit  := s/^  QUEUE_DEPTH   : 2;/  QUEUE_DEPTH   : 1;/;s/^  PROGRESS      : true;/  PROGRESS      : false;/;s/^  TOKEN_HOLD    : 1;/  TOKEN_HOLD    : 0;/
pipeline_restart_check := QUEUE_DEPTH   : 1;

# The stalled head counts its own link as past it, which erases a datagram the lossless link holds.
messages_stalled_past_model  := merge_messages
messages_stalled_past_edit   := s/^  HEAD_RESTART : true;/  HEAD_RESTART : false;/;s/note_horizon(l, next_seq(q), q);/note_horizon(l, next_seq(q), next_seq(q));/
messages_stalled_past_check  := note_horizon(l, next_seq(q), next_seq(q));
messages_stalled_past_expect := datagram lost with a lossless link

# The reader hands the new stream's first slot before it has passed the stream_end boundary.
messages_data_before_boundary_model  := merge_messages
messages_data_before_boundary_edit   := s/^  PORT_RESET   : true;/  PORT_RESET   : false;/;s/^  PROGRESS     : true;/  PROGRESS     : false;/;s/^  synced \& !boundary_due() \& !frame_end_due() \& slot_holds_reader(true)/  synced \& !frame_end_due() \& slot_holds_reader(true)/
messages_data_before_boundary_check  := synced & !frame_end_due() & slot_holds_reader(true)
messages_data_before_boundary_expect := stale or foreign data handed

# The new stream numbered from b - 1, so its first datagram falls below the boundary and is dropped from both links.
messages_base_off_by_one_model  := merge_messages
messages_base_off_by_one_edit   := s/^  PORT_RESET   : true;/  PORT_RESET   : false;/;s/^  PROGRESS     : true;/  PROGRESS     : false;/;s/- h.lap \* SEQ_MOD - h.seq) %/- h.lap * SEQ_MOD - h.seq - 1) %/
messages_base_off_by_one_check  := h.seq - 1) %
messages_base_off_by_one_expect := datagram both links deliver is lost

# A copy that forbids a second queued boundary must fail, which shows that two restarts within one drain are reached.
messages_one_boundary_model  := merge_messages
messages_one_boundary_edit   := s/^  PORT_RESET   : true;/  PORT_RESET   : false;/;s/^  PROGRESS     : true;/  PROGRESS     : false;/;$$a invariant "at most one boundary queued" boundary_count < 2;
messages_one_boundary_check  := invariant "at most one boundary queued"
messages_one_boundary_expect := at most one boundary queued

# With only the write register forwarded, a copy whose tag read met the first copy's write is written again.
pipeline_forward_one_model  := merge_pipeline
pipeline_forward_one_edit   := s/^  FORWARD_DEPTH : 3;/  FORWARD_DEPTH : 1;/;s/^  HEAD_RESTART  : true;/  HEAD_RESTART  : false;/
pipeline_forward_one_check  := FORWARD_DEPTH : 1;
pipeline_forward_one_expect := write into a slot the reader has not passed

# Without the oldest forward a copy deciding three edges after the first copy's accept misses its tag.
pipeline_forward_two_model  := merge_pipeline
pipeline_forward_two_edit   := s/^  FORWARD_DEPTH : 3;/  FORWARD_DEPTH : 2;/;s/^  HEAD_RESTART  : true;/  HEAD_RESTART  : false;/
pipeline_forward_two_check  := FORWARD_DEPTH : 2;
pipeline_forward_two_expect := write into a slot the reader has not passed

# The release test made with the transport sequence, which differs from the ring sequence after a restart.
pipeline_release_transport_model  := merge_pipeline
pipeline_release_transport_edit   := s/^  QUEUE_DEPTH   : 2;/  QUEUE_DEPTH   : 1;/;s/^  PROGRESS      : true;/  PROGRESS      : false;/;s/^  TOKEN_HOLD    : 1;/  TOKEN_HOLD    : 0;/;s/elsif d >= SLOTS | dist(q, F) >= SLOTS then/elsif d >= SLOTS | dist(x.seq, F) >= SLOTS then/
pipeline_release_transport_check  := dist(x.seq, F) >= SLOTS then
pipeline_release_transport_expect := write into a slot the decoders still hold

# The same for the pipeline model.
pipeline_one_boundary_model  := merge_pipeline
pipeline_one_boundary_edit   := s/^  QUEUE_DEPTH   : 2;/  QUEUE_DEPTH   : 1;/;s/^  PROGRESS      : true;/  PROGRESS      : false;/;s/^  TOKEN_HOLD    : 1;/  TOKEN_HOLD    : 0;/;$$a invariant "at most one boundary queued" boundary_count < 2;
pipeline_one_boundary_check  := invariant "at most one boundary queued"
pipeline_one_boundary_expect := at most one boundary queued

.PHONY: murphi murphi-force
.SECONDARY: $(foreach c,$(MURPHI_PASS) $(MURPHI_FAIL),$(MURPHI_OUT)/$(c).m $(MURPHI_OUT)/$(c).bin)

murphi: $(MURPHI_PASS:%=$(MURPHI_OUT)/%.pass) $(MURPHI_FAIL:%=$(MURPHI_OUT)/%.caught)
	@echo "murphi: $(words $(MURPHI_PASS)) models passed, $(words $(MURPHI_FAIL)) broken copies caught"

# Cases are regenerated and rerun on every call, so a verdict never comes from an old build.
murphi-force:

$(MURPHI_OUT)/%.m: murphi-force
	@mkdir -p $(MURPHI_OUT)
	sed -e '$($*_edit)' $(MURPHI_SRC)/$($*_model).m > $@
	grep -qF '$($*_check)' $@

$(MURPHI_OUT)/%.bin: $(MURPHI_OUT)/%.m
	rumur --deadlock-detection stuck --threads $(MURPHI_THREADS) --output $(MURPHI_OUT)/$*.c $<
	gcc -O2 -mcx16 -o $@ $(MURPHI_OUT)/$*.c -lpthread

# A run that times out or crashes fails, and so does one without the verifier's summary.
$(MURPHI_OUT)/%.pass: $(MURPHI_OUT)/%.bin
	rm -f $@
	status=0; timeout $(MURPHI_LIMIT) $< > $(MURPHI_OUT)/$*.log 2>&1 || status=$$?; \
	tail -n 3 $(MURPHI_OUT)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_OUT)/$*.log; then \
	  echo "murphi: $* failed (exit $$status), see $(MURPHI_OUT)/$*.log"; exit 1; fi
	touch $@

$(MURPHI_OUT)/%.caught: $(MURPHI_OUT)/%.bin
	rm -f $@
	status=0; timeout $(MURPHI_LIMIT) $< > $(MURPHI_OUT)/$*.log 2>&1 || status=$$?; \
	grep -m 1 -F '$($*_expect)' $(MURPHI_OUT)/$*.log || true; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF '$($*_expect)' $(MURPHI_OUT)/$*.log; then \
	  echo "murphi: broken copy $* not caught (exit $$status), see $(MURPHI_OUT)/$*.log"; exit 1; fi
	touch $@
