bind swag swag_port_trace u_port_trace (.*);
bind swag_slice swag_slice_port_trace u_port_trace (.*);
