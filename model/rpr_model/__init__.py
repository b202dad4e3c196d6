from .frame import Header, hec, make_frame
from .rates import RATE_WIDTHS
from .receive import Receiver
from .transmit import Transmitter, TxConfig
