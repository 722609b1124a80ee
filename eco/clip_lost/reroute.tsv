# net	reason
