from .crc import crc8_bits, crc8_bytes, crc8_position
from .secded import RECORD_CODE, LOG_CODE, hsiao_columns
from .frames import frame_bits, FrameStream, sampled_trajectory
from .records import (Record, line_record, arc_record, arc_parameters, circle_records,
                      encode_record, decode_record, port_words, header_word, split_words)
from .stepper import Target, path_targets, step_path
from .solver import solve, divide, projections, Estimate, UNSCHEDULED, SCHEDULED, LATE
from .estimator import AxisEstimator
from .receiver import FeedbackReceiver
from .scheduler import PulseScheduler
from .head import HeadModel, HeadSettings, Timing, trajectory_streams
from .ideal import ideal_targets, crossing_time, crossing_times
