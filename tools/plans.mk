# Clock tree option of the 1 GHz top's early_capture plan
# laypnr's tree builder builds a latency set on register clock pins as skew.
EARLY_CAPTURE_CTS_ARGS := -latency_as_skew
