# Mythen-GDC reference model

from .engine import Engine, StreamError
from .packets import Stream
from .source import Memory
from .warp import MeshConfig, WarpCommand
