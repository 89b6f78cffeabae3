# Held enqueue and waiting flush take turns, and a waiting flush leaves dma_ready alone
s/return free_count > 0 \& !held.valid \& !flush_valid;/return free_count > 0 \& !held.valid;/

/^  flush_station: Station;$/a\
  flush_passed: boolean;

/^  free_count := SPARE_NODES;$/a\
  flush_passed := false;

/^    entered := Enter(RELEASE, release_offer, frame);$/a\
  elsif flush_valid \& (flush_passed | !held.valid) then\
    entered := Enter(FLUSH, flush_station, frame);\
    flush_valid := false;\
    undefine flush_station;\
    flush_wait := 0;\
    flush_passed := false;

/^    entered := Enter(ENQUEUE, held.station, held.frame);$/a\
    if flush_valid then\
      flush_passed := true;\
    end;
