# Gyrolite-DMC scheduler reference model

from .cases import load
from .checker import check, lost_slots
from .config import Config, PortClass, commit_check, parse_table
from .report import data_beat_share, summary
from .scheduler import Command, Request, Scheduler, run

__all__ = ["Command", "Config", "PortClass", "Request", "Scheduler", "check", "commit_check",
           "data_beat_share", "load", "lost_slots", "parse_table", "run", "summary"]
