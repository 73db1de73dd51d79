{
  "reserved_m7": {"layer": "M7", "offset_um": 0.016, "pitch_um": 0.256, "track_pitch_um": 0.064, "every": 4, "width_um": 0.032}
}
