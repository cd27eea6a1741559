# Flow settings of the turned-macro case: routes allowed up to M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
